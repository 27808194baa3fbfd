# hand-off views
