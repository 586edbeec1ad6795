# extraction rules for the estimates too, by the layout tool's own command
set_extraction_rules_file $::env(EXTRACT_RULES)
