# Capture regions beside the SRAM data pins
#
# Run by nextpnr before placement. The SRAM read data is taken in fabric
# flip-flops because each DQ pin's IOLOGIC already holds the write-data
# register on sram_clk. Left to the placer those flip-flops drift tens of
# tiles from their pins, so every bit arrives with its own routing delay.
# This script keeps each one in a small box beside its own pin.
import re

DEPTH = 4
SPAN = 2
PADS = ("sram_a_pad[", "sram_b_pad[")


def location(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        raise RuntimeError("capture_regions: cannot parse bel %r" % bel)
    return int(match.group(1)), int(match.group(2))


# Copy the cell list once, because its iterator can only be walked by a plain loop
cells = []
for key, cell in ctx.cells:
    cells.append((key, cell))

# Find the pins and the grid edge they sit on
pins = {}
for key, cell in cells:
    if key.startswith(PADS) and cell.type == "TRELLIS_IO":
        if "BEL" not in cell.attrs:
            raise RuntimeError("capture_regions: pin %s has no site" % key)
        pins[key] = location(cell.attrs["BEL"])
if not pins:
    raise RuntimeError("capture_regions: no SRAM data pins found")
max_x = max(x for x, _ in pins.values())

# Box each flip-flop that a data pin feeds directly
count = {prefix: 0 for prefix in PADS}
boxed = []
for key, cell in cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port in ("M", "DI"):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        driver = cell.ports[port].net.driver.cell
        if driver is None or driver.name not in pins:
            continue
        x, y = pins[driver.name]
        if y == 0:
            box = (x - SPAN, 1, x + SPAN, DEPTH)
        elif x == max_x:
            box = (x - DEPTH, y - SPAN, x - 1, y + SPAN)
        else:
            raise RuntimeError("capture_regions: pin %s at X%d/Y%d is on no expected side" % (driver.name, x, y))
        region = "capture_" + key
        ctx.createRectangularRegion(region, *box)
        ctx.constrainCellToRegion(key, region)
        boxed.append((cell, key, (x, y), box))
        count[driver.name[:len(PADS[0])]] += 1

for prefix in PADS:
    if count[prefix] == 0:
        raise RuntimeError("capture_regions: no flip-flop is fed by a %s pin" % prefix.rstrip("["))
    print("capture_regions: %d capture flip-flops boxed beside their %s pins" % (count[prefix], prefix.rstrip("[")))

# Pin each capture flip-flop to the free site nearest its pin
# With the whole design on the die, the static placer's strict legaliser can search
# without end for a site inside a box that other slices have filled, so each
# capture flip-flop is given its site before placement starts.
ff_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        ff_sites.setdefault((loc.x, loc.y), []).append((loc.z, str(bel)))
for sites in ff_sites.values():
    sites.sort()

taken = set()
worst = 0
for cell, key, (x, y), box in boxed:
    tiles = sorted((abs(tx - x) + abs(ty - y), tx, ty) for (tx, ty) in ff_sites
                   if box[0] <= tx <= box[2] and box[1] <= ty <= box[3])
    chosen = None
    for distance, tx, ty in tiles:
        for z, name in ff_sites[(tx, ty)]:
            if name not in taken:
                chosen = name
                break
        if chosen:
            worst = max(worst, distance)
            break
    if chosen is None:
        raise RuntimeError("capture_regions: no free site in the box of %s" % key)
    taken.add(chosen)
    cell.setAttr("BEL", chosen)
print("capture_regions: %d capture flip-flops pinned, at most %d tiles from their pins" % (len(boxed), worst))
