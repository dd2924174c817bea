#!/usr/bin/env python3
"""Share of standard cells changed by the ECO, from its sign-off report: eco_changes.py REPORT"""

import json
import math
import sys

CHANGES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")
LIMIT_PCT = 5.0


def figure(report, check, name):
    try:
        value = report["checks"][check]["figures"][name]["value"]
    except (KeyError, TypeError):
        raise ValueError(f"no figure {name} in the {check} check") from None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise ValueError(f"the figure {name} of the {check} check is {value!r}, not a count")
    return value


def main(path):
    try:
        with open(path) as source:
            report = json.load(source)
        changes = {name: figure(report, "frozen", name) for name in CHANGES}
        placed = figure(report, "placement", "placed_cells")
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read the report: {error}")
        return 1

    # placed_cells counts the ECO'd design, so the frozen count takes the added cells off
    # again and the removed ones back.
    frozen = placed - changes["cells_added"] + changes["cells_removed"]
    if frozen <= 0:
        print(f"FAIL  the frozen design would have {frozen:g} standard cells")
        return 1
    changed = sum(changes.values())
    share = 100 * changed / frozen
    print(f"frozen check {report['checks']['frozen'].get('status', 'without a status')}, "
          + ", ".join(f"{name} {value:g}" for name, value in changes.items()))
    print(f"changed {changed:g} of {frozen:g} standard cells of the frozen design, {share:.2f} % (must be under {LIMIT_PCT:g})")
    if share >= LIMIT_PCT:
        print(f"FAIL  {share:.2f} % of the standard cells changed")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__.split(": ", 1)[1])
    sys.exit(main(sys.argv[1]))
