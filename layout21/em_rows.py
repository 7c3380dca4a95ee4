#!/usr/bin/env python3
"""em/net_fix.py with release 2.1's aim for the EM rows.

net_fix.py sizes a widened piece to 95% of its limit, the aim of release
1.3. Release 2.1 aims at 90% or less, so the rows that the gate lists
are sized to 85% here; net_fix.py itself stays as releases 1.3 and 2.0
use it. The arguments are net_fix.py's.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "em"))

import net_fix  # noqa: E402

net_fix.TARGET_USE = 0.85

if __name__ == "__main__":
    try:
        sys.exit(net_fix.main())
    except (net_fix.FixError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"EM: FAILED: {error}")
        sys.exit(1)
