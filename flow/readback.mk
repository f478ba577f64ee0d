# Read-back of the hand-off views
