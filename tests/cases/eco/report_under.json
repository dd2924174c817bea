{
 "version": "1.6d",
 "name": "palpa_rrg_eco",
 "top": "palpa_rrg",
 "verdict": "PARTIAL",
 "release": false,
 "not_run": [
  "lock",
  "design",
  "bench",
  "coverage",
  "mutants",
  "gatesim",
  "size",
  "equiv",
  "rtl",
  "structure",
  "crossings",
  "macros",
  "grid",
  "routing",
  "antenna",
  "power",
  "ir",
  "drc",
  "lvs",
  "corners",
  "parasitics",
  "slack",
  "clocks",
  "electrical",
  "sdc",
  "constrained",
  "exceptions",
  "rebuilt",
  "levels",
  "faults",
  "record"
 ],
 "figures": {
  "cells_added": 412,
  "cells_removed": 42,
  "cells_resized": 1630,
  "cells_moved": 905,
  "nets_rerouted": 6159,
  "die_area_um2": 5089994.208,
  "die_width_um": 5471.7,
  "die_height_um": 930.24,
  "core_area_um2": 4952542.3808,
  "core_width_um": 5451.46,
  "core_height_um": 908.48,
  "placed_cells": 86870,
  "cell_area_um2": 944310.0,
  "macro_area_um2": 1525700.4,
  "utilisation_pct": 51.003254768553305
 },
 "checks": {
  "frozen": {
   "status": "pass",
   "seconds": 412.6,
   "items": [
    {
     "name": "pins",
     "status": "pass",
     "text": "0 changes"
    },
    {
     "name": "outline",
     "status": "pass",
     "text": "0 changes"
    }
   ],
   "figures": {
    "cells_added": {
     "value": 412,
     "recorded": false,
     "scale": null
    },
    "cells_removed": {
     "value": 42,
     "recorded": false,
     "scale": null
    },
    "cells_resized": {
     "value": 1630,
     "recorded": false,
     "scale": null
    },
    "cells_moved": {
     "value": 905,
     "recorded": false,
     "scale": null
    },
    "nets_rerouted": {
     "value": 6159,
     "recorded": false,
     "scale": null
    }
   },
   "notes": []
  },
  "placement": {
   "status": "pass",
   "seconds": 191.4,
   "items": [
    {
     "name": "placed",
     "status": "pass",
     "text": "0 instances are not placed"
    },
    {
     "name": "inside",
     "status": "pass",
     "text": "0 cells lie outside the die"
    },
    {
     "name": "legal",
     "status": "pass",
     "text": "check_placement: clean"
    },
    {
     "name": "taps",
     "status": "pass",
     "text": "13.8 um (at most 15), from scan_in_buffer_0 at (10.12, 165.92) to a tap; 0 cells are too far"
    }
   ],
   "figures": {
    "die_area_um2": {
     "value": 5089994.208,
     "recorded": true,
     "scale": null
    },
    "die_width_um": {
     "value": 5471.7,
     "recorded": false,
     "scale": null
    },
    "die_height_um": {
     "value": 930.24,
     "recorded": false,
     "scale": null
    },
    "core_area_um2": {
     "value": 4952542.3808,
     "recorded": true,
     "scale": null
    },
    "core_width_um": {
     "value": 5451.46,
     "recorded": false,
     "scale": null
    },
    "core_height_um": {
     "value": 908.48,
     "recorded": false,
     "scale": null
    },
    "placed_cells": {
     "value": 86870,
     "recorded": false,
     "scale": null
    },
    "cell_area_um2": {
     "value": 944310.0,
     "recorded": true,
     "scale": null
    },
    "macro_area_um2": {
     "value": 1525700.4,
     "recorded": false,
     "scale": null
    },
    "utilisation_pct": {
     "value": 51.003254768553305,
     "recorded": false,
     "scale": null
    }
   },
   "notes": []
  },
  "goals": {
   "status": "pass",
   "seconds": 0.0,
   "items": [
    {
     "name": "eco_changed_cells_pct",
     "status": "pass",
     "text": "3.4555 (at most 4.99)"
    }
   ],
   "figures": {},
   "notes": []
  }
 },
 "inputs": {}
}