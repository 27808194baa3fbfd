# own checks on the netlists
