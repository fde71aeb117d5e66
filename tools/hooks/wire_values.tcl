# Estimates use the extraction rules, so placed and global-route slacks foretell extraction.
set_extraction_rules_file $platform/rcx_patterns.rules
