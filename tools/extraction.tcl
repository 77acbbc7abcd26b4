# Extraction engine

# Take the layout tool's earlier extraction engine. Its coupling and
# small-net capacitance match sign-off's extraction within about 1% on the
# engine's routed layout, where the current engine reads nets under 20 fF
# 3 to 8% higher and slows long logic paths by up to 0.08 ns.
set_extraction_version e6c046fa
