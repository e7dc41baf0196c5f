# Floorplan of tm_fpga_top for nextpnr-ecp5, run with --pre-place after packing.
#
# The logic cells and block RAMs of each unit instance are held in a rectangle of tiles (x to
# the right, y down from the top edge, both inclusive), and rectangles may overlap. Before
# anything is constrained, the cells held in every set of regions are counted against the bels
# of their union, and nextpnr stops if a set is too full to legalise. The derivation is in
# doc/floorplan.rst.
import collections
import itertools

REGIONS = {
    "mac_left":    (2, 2, 34, 45),
    "sdram_left":  (2, 47, 22, 93),
    "side_left":   (2, 2, 54, 93),
    "host":        (36, 2, 90, 30),
    "centre":      (40, 14, 86, 93),
    "side_right":  (72, 2, 124, 93),
    "mac_right":   (92, 2, 124, 45),
    "sdram_right": (104, 47, 124, 93),
}

# hierarchical name prefix of an instance, and its region
GROUPS = [
    ("u_chip.g_mac[0].", "mac_left"),
    ("u_chip.g_mac[1].", "mac_left"),
    ("g_rgmii[0].", "mac_left"),
    ("g_rgmii[1].", "mac_left"),
    ("u_chip.g_sdram[0].", "sdram_left"),
    ("u_sdram0.", "sdram_left"),
    ("u_chip.g_side[0].", "side_left"),
    ("u_chip.u_host.", "host"),
    ("u_chip.u_classifier.", "centre"),
    ("u_chip.u_desc.", "centre"),
    ("u_chip.u_trace.", "centre"),
    ("u_chip.g_side[1].", "side_right"),
    ("u_chip.g_mac[2].", "mac_right"),
    ("u_chip.g_mac[3].", "mac_right"),
    ("g_rgmii[2].", "mac_right"),
    ("g_rgmii[3].", "mac_right"),
    ("u_chip.g_sdram[1].", "sdram_right"),
    ("u_sdram1.", "sdram_right"),
]

# Flip-flops and distributed RAM slices are labelled too, but only logic cells and block RAMs
# are held. With flip-flops held as well, the HeAP legaliser of nextpnr 0.11 found no legal
# tile for a distributed RAM slice, and the static placer was still legalising after an hour.
# The free cells follow their logic by wirelength.
LABELLED = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")

# highest share of a region set's bels that the cells held in it may take, which leaves room
# for the free flip-flops and distributed RAM slices
FILL = {"TRELLIS_COMB": 0.80, "DP16KD": 1.0}


def region_of(name):
    for prefix, region in GROUPS:
        if name.startswith(prefix):
            return region
    return None


# nextpnr's map iterators work in a for statement but not in a comprehension
def pins(cell):
    connected = []
    for item in cell.ports:
        if item.second.net is not None:
            connected.append((item.first, item.second.net))
    return connected


def mode(cell):
    for item in cell.params:
        if item.first == "MODE":
            return str(item.second)
    return None


def fed_regions(cell, group, depth=4, fanout=8):
    """Regions of the registers and memories that a logic cell feeds within a few LUT levels."""
    votes = collections.Counter()
    frontier = [cell]
    seen = {cell.name}
    for _ in range(depth):
        following = []
        for driver in frontier:
            for port, net in pins(driver):
                if port not in ("F", "OFX"):
                    continue
                users = []
                for user in net.users:
                    users.append(user.cell)
                if len(users) > fanout:
                    continue
                for user in users:
                    if user is None or user.name in seen:
                        continue
                    seen.add(user.name)
                    if user.type == "TRELLIS_COMB" and mode(user) in ("LOGIC", "CCU2"):
                        following.append(user)
                    elif group.get(user.name) is not None:
                        votes[group[user.name]] += 1
        if votes:
            break
        frontier = following
    return votes


def assign(ctx):
    """Region label of every unplaced logic, flip-flop and block RAM cell, or None."""
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    group = {}

    # by name, and a cell that nextpnr renamed takes the region that most of its nets name
    for name, cell in cells.items():
        if cell.type not in LABELLED or cell.bel is not None:
            continue
        if mode(cell) in ("DPRAM", "RAMW_BLOCK"):
            group[name] = None
            continue
        region = region_of(name)
        if region is None:
            votes = collections.Counter(region_of(net.name) for _, net in pins(cell))
            votes.pop(None, None)
            region = votes.most_common(1)[0][0] if votes else None
        group[name] = region

    # Yosys names a LUT after a net near it, often one that the driving unit owns, so logic
    # goes with the registers and memories it feeds when it feeds any
    moved = {}
    for name, cell in cells.items():
        if name in group and cell.type == "TRELLIS_COMB" and mode(cell) != "DPRAM":
            votes = fed_regions(cell, group)
            if votes:
                moved[name] = votes.most_common(1)[0][0]
    group.update(moved)

    # a carry chain is placed as one cluster, so its members all take the region that most
    # of them have
    parent = {name: name for name in group}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in group:
        for port, net in pins(cells[name]):
            if port in ("FCI", "FCO"):
                driver = net.driver.cell
                if driver is not None and driver.name in group:
                    parent[root(name)] = root(driver.name)

    clusters = collections.defaultdict(list)
    for name in group:
        clusters[root(name)].append(name)
    for members in clusters.values():
        votes = collections.Counter(group[name] for name in members)
        votes.pop(None, None)
        region = votes.most_common(1)[0][0] if votes else None
        for name in members:
            group[name] = region
    return cells, group


def apply(ctx):
    cells, labels = assign(ctx)
    group = {}
    for name, region in labels.items():
        if region is not None and cells[name].type in FILL:
            group[name] = region

    # bels of every region
    bels = {region: collections.defaultdict(set) for region in REGIONS}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in FILL:
            continue
        location = ctx.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in REGIONS.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                bels[region][kind].add(bel)

    demand = {region: collections.Counter() for region in REGIONS}
    for name, region in group.items():
        if region is not None:
            demand[region][cells[name].type] += 1

    print("floorplan: region        x0  y0  x1  y1    logic cells/bels  DP16KD cells/bels")
    for region, (x0, y0, x1, y1) in REGIONS.items():
        counts = ["%7d/%-7d" % (demand[region][kind], len(bels[region][kind])) for kind in FILL]
        print("floorplan: %-12s %4d %3d %3d %3d   %s" % (region, x0, y0, x1, y1, "  ".join(counts)))
    unowned = 0
    for name, region in labels.items():
        if region is None and cells[name].type == "TRELLIS_COMB" and mode(cells[name]) in ("LOGIC", "CCU2"):
            unowned += 1
    print("floorplan: %d of %d labelled cells held in regions, %d logic cells without a unit"
          % (len(group), len(labels), unowned))

    # every set of regions must hold its cells within the fill limit of its union
    overfull = []
    worst = {}
    for size in range(1, len(REGIONS) + 1):
        for chosen in itertools.combinations(REGIONS, size):
            for kind, fill in FILL.items():
                need = sum(demand[region][kind] for region in chosen)
                if need == 0:
                    continue
                have = len(set().union(*(bels[region][kind] for region in chosen)))
                share = need / have if have else float("inf")
                if kind not in worst or share > worst[kind][0]:
                    worst[kind] = (share, "+".join(chosen))
                if share > fill:
                    overfull.append("%s: %d %s cells for %d bels" % ("+".join(chosen), need, kind, have))
    for kind, (share, chosen) in sorted(worst.items()):
        print("floorplan: fullest set for %-12s %5.1f%% (limit %.0f%%) in %s"
              % (kind, 100 * share, 100 * FILL[kind], chosen))
    if overfull:
        for line in overfull[:20]:
            print("floorplan: too full: " + line)
        raise RuntimeError("floorplan: %d region sets are too full" % len(overfull))

    for region, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for name, region in group.items():
        ctx.constrainCellToRegion(name, region)


# nextpnr runs this file with ctx defined, and the placement picture imports it without
if "ctx" in globals():
    apply(ctx)
