# ----------------------------------------------------------------------------
# outline.py  Top outline from the slice abstract
# ----------------------------------------------------------------------------

import re
import sys

lef, spine_nominal, site, track_offset, track_pitch, strip, row = sys.argv[1:8]

# Integer nanometres, so the grid tests are exact
def nm(value):
    return round(float(value) * 1000)

with open(lef) as handle:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
if size is None:
    sys.exit(f"outline.py: no SIZE in {lef}")
width, height = nm(size.group(1)), nm(size.group(2))
site, track_offset, track_pitch, strip, row = nm(site), nm(track_offset), nm(track_pitch), nm(strip), nm(row)

# The spine is a whole number of sites, so the east column starts on the
# site grid. It must also put the mirrored east slices' M5 lane pins on the
# top's M5 tracks, which holds when 2 W + spine is 2 offsets modulo the pitch.
best = None
for sites in range(1, 4 * nm(spine_nominal) // site):
    spine = sites * site
    if (2 * width + spine - 2 * track_offset) % track_pitch:
        continue
    if best is None or abs(spine - nm(spine_nominal)) < abs(best - nm(spine_nominal)):
        best = spine
if best is None:
    sys.exit("outline.py: no spine width puts the east lanes on track")

die_height = 4 * height + 2 * strip
print(f"{best / 1000:.3f} {(2 * width + best) / 1000:.3f} {die_height / 1000:.3f} {(die_height - row) / 1000:.3f}")
