#!/usr/bin/env python3
# Copy a feed point list with its first point moved by 1 um

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
point = re.compile(r'\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]')
match = point.search(text)
if not match:
    sys.exit(f"fault: no feed point in {source}")

# Move the first point up by 1 um
moved = f'["{match.group(1)}", {match.group(2)}, {float(match.group(3)) + 1.0:.3f}]'
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"fault: {match.group(0)} moved to {moved}")
