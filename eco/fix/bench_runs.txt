+test=batch_fab_reset
