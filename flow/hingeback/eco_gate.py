# ----------------------------------------------------------------------------
# eco_gate.py
# Stops the ECO stage unless equivalence passed
# ----------------------------------------------------------------------------

import json
import sys

# A missing report, a missing check or any status but pass stops the stage
try:
    report = json.load(open(sys.argv[1]))
    check = report['checks']['equiv']
except (OSError, ValueError, KeyError, IndexError) as error:
    sys.exit(f'eco_gate: no equivalence result in {sys.argv[1:]}: {error}')

failed = [item for item in check.get('items', []) if item.get('status') != 'pass']
for item in failed[:20]:
    print(f"eco_gate: {item.get('name')}: {item.get('status')}: {item.get('text')}")
if check.get('status') != 'pass' or failed:
    sys.exit(f"eco_gate: equivalence of the patched netlist is {check.get('status')}, so the layout steps do not run")
print(f"eco_gate: equivalence of the patched netlist passed ({len(check.get('items', []))} items)")
