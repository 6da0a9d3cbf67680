# Floorplan regions of shun_top

# Name, cell name prefixes and box (x0, y0, x1, y1) in tiles, inclusive. A cell
# takes the first region that names it, and cells of no region may still use
# the space inside a box.
REGIONS = [
    # Each port's key hashing with the request FIFO that it writes, on the side
    # of the port area nearest the lookup engine. Left to the placer, the FIFO's
    # LUT RAM lay 20 to 35 columns from the key hashing, and the route between
    # them set core_clk on every seed (runs/floorplan.md).
    ("request_0", ("port[0].receive.hash.", "crossings.crossing[0].request_fifo."), (28, 50, 62, 61)),
    ("request_1", ("port[1].receive.hash.", "crossings.crossing[1].request_fifo."), (28, 62, 62, 73)),
    ("request_2", ("port[2].receive.hash.", "crossings.crossing[2].request_fifo."), (28, 38, 62, 49)),
    ("request_3", ("port[3].receive.hash.", "crossings.crossing[3].request_fifo."), (28, 26, 62, 37)),

    # Ports 0 and 1 forward to each other, so the rest of both streams, their
    # decision FIFOs and their counters share the lower left, beside their
    # RGMII pins.
    ("ports_01", ("port[0].", "port[1].", "crossings.crossing[0].", "crossings.crossing[1]."), (2, 50, 62, 93)),

    # Ports 2 and 3 take the upper left, below the capture flip-flops of bank B.
    ("ports_23", ("port[2].", "port[3].", "crossings.crossing[2].", "crossings.crossing[3]."), (2, 10, 62, 49)),
]

# Leave the cells that the LPF and the packer place
PLACED_BY_LPF = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "DCSC", "CLKDIVF", "ECLKSYNCB")

# Copy the cell list once, because its iterator can only be walked by a plain loop
cells = []
for key, cell in ctx.cells:
    cells.append((key, cell))

# Check each box against the grid
width = 0
height = 0
sites = []
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    width = max(width, loc.x + 1)
    height = max(height, loc.y + 1)
    sites.append((loc.x, loc.y, str(ctx.getBelType(bel))))
for name, prefixes, (x0, y0, x1, y1) in REGIONS:
    if not (0 <= x0 <= x1 < width and 0 <= y0 <= y1 < height):
        raise RuntimeError("floorplan: region %s lies outside the %dx%d grid" % (name, width, height))

# Assign the cells of each region by name
region_of = {}
count = {}
for name, prefixes, box in REGIONS:
    count[name] = {prefix: 0 for prefix in prefixes}
    for key, cell in cells:
        if str(cell.type) in PLACED_BY_LPF or "BEL" in cell.attrs or key in region_of:
            continue
        for prefix in prefixes:
            if key.startswith(prefix):
                region_of[key] = name
                count[name][prefix] += 1
                break
    empty = [prefix for prefix in prefixes if count[name][prefix] == 0]
    if empty:
        raise RuntimeError("floorplan: no cell of region %s starts with %s" % (name, " ".join(empty)))


# Find the cells that must be placed together
# A carry chain and a LUT RAM are clusters, and a flip-flop fed at DI takes its
# LUT's slice. The legaliser cannot place such a group across two boxes, nor a
# flip-flop in a box whose LUT was placed outside it, and it then searches
# without end (nextpnr's own carry feed cells carry no unit name).
cell_by_name = dict(cells)
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


def join(first, second):
    parent.setdefault(first, first)
    parent.setdefault(second, second)
    parent[root(first)] = root(second)


for key, cell in cells:
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None or net.driver.cell.name == key:
            continue
        if port_name == "DI" and str(cell.type) == "TRELLIS_FF":
            join(key, net.driver.cell.name)
        elif net.driver.port == "FCO" or str(net.driver.cell.type) == "TRELLIS_RAMW":
            join(key, net.driver.cell.name)

groups = {}
for key in parent:
    groups.setdefault(root(key), []).append(key)


# Give each group the innermost box of its named members, or no box when their
# boxes do not nest
def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


box_of = {name: box for name, prefixes, box in REGIONS}
added = {}
released = 0
for members in groups.values():
    named = {region_of[key] for key in members if key in region_of}
    if not named:
        continue
    inner = [name for name in named if all(contains(box_of[other], box_of[name]) for other in named)]
    for key in members:
        if inner:
            if key not in region_of:
                added[inner[0]] = added.get(inner[0], 0) + 1
            region_of[key] = inner[0]
        elif key in region_of:
            del region_of[key]
            released += 1
if released:
    print("floorplan: %d cells left unconstrained, as their group spans boxes that do not nest" % released)

# Stop on a box too full to leave the legaliser room
FILL_LIMIT = 0.6
need = {}
for key, name in region_of.items():
    kind = str(cell_by_name[key].type)
    need[(name, kind)] = need.get((name, kind), 0) + 1
fill = {}
for name, prefixes, (x0, y0, x1, y1) in REGIONS:
    available = {}
    for x, y, kind in sites:
        if x0 <= x <= x1 and y0 <= y <= y1:
            available[kind] = available.get(kind, 0) + 1
    for (region, kind), cells_needed in need.items():
        if region != name:
            continue
        if cells_needed > FILL_LIMIT * available.get(kind, 0):
            raise RuntimeError("floorplan: region %s needs %d %s sites of %d" % (name, cells_needed, kind,
                                                                                available.get(kind, 0)))
        fill[name] = max(fill.get(name, 0.0), cells_needed / available[kind])

# Constrain the cells
for name, prefixes, box in REGIONS:
    ctx.createRectangularRegion(name, *box)
for key, name in region_of.items():
    ctx.constrainCellToRegion(key, name)
for name, prefixes, box in REGIONS:
    members = sum(1 for region in region_of.values() if region == name)
    print("floorplan: region %s X%d Y%d to X%d Y%d holds %d cells (%s by name, %d joined), fill %.0f %%"
          % ((name,) + box + (members, ", ".join("%s %d" % item for item in count[name].items()),
                              added.get(name, 0), 100.0 * fill[name])))
