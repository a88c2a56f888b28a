check_run -last {power_grid clocked}
