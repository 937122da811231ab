# Wire estimates of the top from the platform's extraction rules

# With the layer values alone, the clock tree read 15 ps of skew at the tree step and 58 ps at global
# route, and hold repair chased the difference. Estimates from the rules agree between the two stages
# within 10 ps.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
