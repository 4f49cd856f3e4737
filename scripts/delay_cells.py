# Delay cells by the repair that placed them

import collections
import re
import sys

from openroad import Design, Tech

# Count HB cells per database, by the name prefix that the resizer gives
# each kind of repair (hold, wire, load_slew, rebuffer)
for path in sys.argv[1:]:
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    counts = collections.Counter()
    for inst in design.getBlock().getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("HB"):
            continue
        match = re.match(r"([A-Za-z_]+?)[0-9]", inst.getName())
        prefix = match.group(1) if match and not inst.getName().startswith("_") else "other"
        counts[(prefix, master.split("_ASAP7")[0])] += 1
    listed = ", ".join(f"{count} {master} ({prefix})" for (prefix, master), count in counts.most_common())
    print(f"delay_cells: {path.split('/')[-1]}: {listed if listed else 'none'}")
