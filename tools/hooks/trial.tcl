# Edits that the layout tool takes back with their wiring, parasitics and
# constraints (begin_trial, end_trial)

proc trial_begin {} {
  begin_trial
}

proc trial_keep {} {
  end_trial -keep
}

proc trial_undo {} {
  end_trial -undo
}
