#!/usr/bin/env python3
"""A spare plan read on standard input, written out with OAI22x1 taken out of every cluster."""
import json
import sys

plan = json.load(sys.stdin)
drop = "OAI22x1_ASAP7_75t_R"
for key in ("cluster", "cluster_full"):
    plan[key] = [entry for entry in plan.get(key, []) if entry[0] != drop]
for cluster in plan["clusters"]:
    cluster["cells"] = [entry for entry in cluster["cells"] if entry[0] != drop]
json.dump(plan, sys.stdout, indent=1)
