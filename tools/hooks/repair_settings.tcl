# estimates follow the extraction rules, so that repairs see the wires that
# sign-off extracts rather than the platform's averages
set_extraction_rules_file $::env(RCX_RULES)

# port buffers stay at their pins, or repair trades them for hold cells at the
# registers and leaves the port to drive the whole wire
set_opt_config -keep_port_buffers 1
