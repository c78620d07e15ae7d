/^\*D_NET/ { nets++ }
nets <= 1
