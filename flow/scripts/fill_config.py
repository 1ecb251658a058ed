#!/usr/bin/env python3
# ==============================================================================
# fill_config.py : The platform's metal fill rules without some layers
# ==============================================================================
# Usage: fill_config.py PLATFORM_FILL_JSON OUT_JSON LAYER...
# Writes a run-time copy of the platform's fill rules (a file of the flow,
# outside the project) with the named layers left out. The partition leaves
# out TopMetal2, which only the top draws: the top fills it over the
# partitions as well, and two fills of one layer overlap
# (Implementation Notes, section 11).
import json
import sys

if len(sys.argv) < 4:
    sys.exit("usage: fill_config.py PLATFORM_FILL_JSON OUT_JSON LAYER...")
source, target, dropped = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(source) as handle:
    rules = json.load(handle)
layers = rules["layers"]
missing = [name for name in dropped if name not in layers]
if missing:
    sys.exit(f"fill_config.py: no layer {', '.join(missing)} in {source}")
for name in dropped:
    del layers[name]
with open(target, "w") as handle:
    json.dump(rules, handle, indent=2)
print(f"fill_config.py: {target} fills {', '.join(layers)}")
