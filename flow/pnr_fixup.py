"""Pulls stranded flip-flops back towards their logic between placement and routing (nextpnr-ecp5 --pre-route)."""
import sys

# A flip-flop is stranded when every cell it connects to is more than
# STRANDED tiles away (Manhattan distance), or when it drives a net of more
# than DRIVER_FANOUT users and sits more than STRANDED tiles from the median
# of those users. Clock nets, and nets of more than FANOUT_LIMIT users that
# the flop does not drive, say nothing about where it belongs, so they are
# left out.
STRANDED = 25
FANOUT_LIMIT = 64
DRIVER_FANOUT = 16
SEARCH_RADIUS = 60
PASSES = 3

FLOP = "TRELLIS_FF"
LUT = "TRELLIS_COMB"
CLOCK_PORTS = {"CLK"}
GLOBAL_BUFFERS = {"DCCA", "DCSC"}
LUT_PORTS = {"A", "B", "C", "D", "F"}


class FixupError(Exception):
    pass


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def median(values):
    ordered = sorted(values)
    return ordered[(len(ordered) - 1) // 2]


def centre(points):
    if not points:
        raise FixupError("no connections to take a centre of")
    return (median(p[0] for p in points), median(p[1] for p in points))


def nearest(point, points):
    return min(distance(point, other) for other in points)


def total(point, points):
    return sum(distance(point, other) for other in points)


class Spread:
    """total() to a fixed set of points, summed one axis at a time and kept,
    because a wide net can have thousands of users and the search visits
    thousands of tiles."""

    def __init__(self, points):
        self.xs = [p[0] for p in points]
        self.ys = [p[1] for p in points]
        self.by_x = {}
        self.by_y = {}

    def __call__(self, tile):
        x, y = tile
        if x not in self.by_x:
            self.by_x[x] = sum(abs(x - other) for other in self.xs)
        if y not in self.by_y:
            self.by_y[y] = sum(abs(y - other) for other in self.ys)
        return self.by_x[x] + self.by_y[y]


def ring(point, radius):
    """Tiles at exactly `radius` from `point`, in a fixed order."""
    x, y = point
    if radius == 0:
        return [(x, y)]
    tiles = []
    for dx in range(-radius, radius + 1):
        dy = radius - abs(dx)
        tiles.append((x + dx, y + dy))
        if dy:
            tiles.append((x + dx, y - dy))
    return tiles


def tiles_by_distance(point, limit):
    for radius in range(limit + 1):
        yield from ring(point, radius)


# Access to the nextpnr context. Its containers hand out iterators that fail
# when iterated a second time (as a comprehension does), and a net's users
# can have holes that indexing trips over, so they are walked with plain loops.

def items(container):
    found = []
    for item in container:
        found.append(item)
    return found


def location(ctx, bel):
    loc = ctx.getBelLocation(bel)
    return (loc.x, loc.y)


def level(ctx, bel):
    return ctx.getBelLocation(bel).z


def is_clock_net(net):
    driver = net.driver.cell
    return driver is not None and driver.type in GLOBAL_BUFFERS


def is_fixed(cell):
    return str(cell.belStrength).endswith("STRENGTH_USER")


def drives(cell, net):
    driver = net.driver.cell
    return driver is not None and driver.name == cell.name


# A flop that the packer paired with its LUT takes its data on DI straight
# from that LUT's output in the same slice, and the router finds no path
# when it is moved alone. Such a pair moves as one group, the flop last.

def lut_of(ctx, flop):
    """The LUT beside `flop` that feeds its DI, or None."""
    for port_name, port in flop.ports:
        net = port.net
        if port_name != "DI" or net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        if driver.bel is not None and location(ctx, driver.bel) == location(ctx, flop.bel):
            return driver
    return None


def is_paired(ctx, flop):
    return lut_of(ctx, flop) is not None


def group_of(ctx, flop):
    lut = lut_of(ctx, flop)
    return (flop,) if lut is None else (lut, flop)


def is_plain_lut(cell):
    """A LUT in logic mode with nothing but its four inputs and output
    connected. Carry chains, distributed RAM and wide functions are tied
    to their neighbours and stay put."""
    if cell.type != LUT or is_fixed(cell):
        return False
    for name, value in cell.params:
        if name == "MODE" and str(value).strip() != "LOGIC":
            return False
    for port_name, port in cell.ports:
        if port.net is not None and port_name not in LUT_PORTS:
            return False
    return True


def is_movable(group):
    return all(is_plain_lut(cell) for cell in group[:-1])


def connections(ctx, group):
    """Where the cells that share a data or control net with `group` are
    placed now, and among them the users of the wide nets its flop drives
    (more than DRIVER_FANOUT users)."""
    members = {cell.name for cell in group}
    flop = group[-1]
    points = []
    wide = []
    for cell in group:
        for port_name, port in cell.ports:
            net = port.net
            if net is None or port_name in CLOCK_PORTS or is_clock_net(net):
                continue
            fanout = len(net.users)
            driven = drives(flop, net)
            if fanout > FANOUT_LIMIT and not driven:
                continue
            is_wide = driven and fanout > DRIVER_FANOUT
            users = items(net.users)
            for other in [net.driver.cell] + [user.cell for user in users]:
                if other is None or other.name in members:
                    continue
                if other.bel is None:
                    raise FixupError(f"{other.name} is not placed")
                point = location(ctx, other.bel)
                points.append(point)
                if is_wide:
                    wide.append(point)
    return points, wide


# The last stage of a synchronizer sits beside the stage before it, and
# pulling it towards its users would lengthen the hop that gives the chain
# its settling time. Such a flop is judged by its nearest connection only.

def is_chained(ctx, flop):
    for port_name, port in flop.ports:
        net = port.net
        if port_name not in ("M", "DI") or net is None:
            continue
        driver = net.driver.cell
        if driver is not None and driver.type == FLOP and driver.bel is not None:
            return location(ctx, driver.bel) == location(ctx, flop.bel)
    return False


def is_stranded(point, points, wide):
    if points and nearest(point, points) > STRANDED:
        return True
    return bool(wide) and distance(point, centre(wide)) > STRANDED


def stranded(ctx, flops):
    found = []
    for flop in flops:
        if flop.type != FLOP or flop.bel is None or is_fixed(flop):
            continue
        group = group_of(ctx, flop)
        points, wide = connections(ctx, group)
        if is_chained(ctx, flop):
            wide = []
        if is_stranded(location(ctx, flop.bel), points, wide):
            found.append(group)
    return found


# Free sites

def logic_sites(ctx):
    """Flop and LUT sites by tile and by level (the z of their location)."""
    sites = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in (FLOP, LUT):
            loc = ctx.getBelLocation(bel)
            sites.setdefault((loc.x, loc.y), {}).setdefault(kind, {})[loc.z] = bel
    return sites


def candidates(sites, tile, offset):
    """Sites in `tile` for a flop alone (offset None) or for a pair whose
    flop sits `offset` levels from its LUT, as now, so that DI stays on
    that LUT's output."""
    here = sites.get(tile)
    if here is None:
        return []
    flops = here.get(FLOP, {})
    if offset is None:
        return [(flops[z],) for z in sorted(flops)]
    luts = here.get(LUT, {})
    return [(luts[z], flops[z + offset]) for z in sorted(luts) if z + offset in flops]


def try_sites(ctx, group, bels, strengths):
    for bel in bels:
        if not ctx.checkBelAvail(bel):
            return False
    for cell, bel, strength in zip(group, bels, strengths):
        ctx.bindBel(bel, cell, strength)
    valid = True
    for bel in bels:
        valid = valid and ctx.isBelLocationValid(bel, False)
    if valid:
        return True
    for bel in bels:
        ctx.unbindBel(bel)
    return False


def move(ctx, group, sites):
    """Moves `group` to the first valid free sites in rings around the median
    of its connections that shorten its connections, or leaves it where it is."""
    points, _ = connections(ctx, group)
    old_bels = [cell.bel for cell in group]
    strengths = [cell.belStrength for cell in group]
    spread = Spread(points)
    old_total = spread(location(ctx, old_bels[-1]))
    target = centre(points)
    offset = None
    if len(group) == 2:
        offset = level(ctx, old_bels[1]) - level(ctx, old_bels[0])

    # Leaving a site must not break the slice it leaves behind
    for bel in old_bels:
        ctx.unbindBel(bel)
    if all(ctx.isBelLocationValid(bel, False) for bel in old_bels):
        for tile in tiles_by_distance(target, SEARCH_RADIUS):
            if tile not in sites or spread(tile) >= old_total:
                continue
            for bels in candidates(sites, tile, offset):
                if try_sites(ctx, group, bels, strengths):
                    return True

    if not try_sites(ctx, group, old_bels, strengths):
        raise FixupError(f"{group[-1].name} cannot go back to {old_bels[-1]}")
    return False


def check_placement(ctx, cells):
    problems = []
    for cell in cells:
        if cell.bel is None:
            problems.append(f"{cell.name} is not placed")
        elif not ctx.isBelLocationValid(cell.bel, False):
            problems.append(f"{cell.name} sits on an invalid site {cell.bel}")
    if problems:
        raise FixupError("; ".join(problems[:10]) + f" ({len(problems)} problems)")


def check_pairs(ctx, pairs):
    """Every moved pair still has its flop beside the LUT that feeds it."""
    problems = []
    for lut, flop in pairs:
        if lut_of(ctx, flop) is None or lut_of(ctx, flop).name != lut.name:
            problems.append(f"{flop.name} is no longer beside {lut.name}")
    if problems:
        raise FixupError("; ".join(problems[:10]) + f" ({len(problems)} problems)")


def summary(ctx, groups):
    distances = []
    for group in groups:
        points, _ = connections(ctx, group)
        distances.append(nearest(location(ctx, group[-1].bel), points) if points else 0)
    return (max(distances, default=0), sum(distances))


def describe(ctx, groups):
    paired = sum(1 for group in groups if len(group) == 2)
    wide = sum(1 for group in groups if connections(ctx, group)[1])
    fixed = sum(1 for group in groups if not is_movable(group))
    return paired, wide, fixed


def blocked(ctx, groups):
    """How many of `groups` a site at their median would still shorten. The
    rest sit where no site shortens them, such as a flop between two units."""
    count = 0
    for group in groups:
        points, _ = connections(ctx, group)
        spread = Spread(points)
        if not is_movable(group) or spread(centre(points)) < spread(location(ctx, group[-1].bel)):
            count += 1
    return count


def report(text):
    print(text, flush=True)


def fixup(ctx, log=report):
    cells = []
    for _, cell in ctx.cells:
        cells.append(cell)
    flops = [cell for cell in cells if cell.type == FLOP]
    sites = logic_sites(ctx)
    if flops and not any(FLOP in here for here in sites.values()):
        raise FixupError(f"the device offers no {FLOP} site")

    found = stranded(ctx, flops)
    before = summary(ctx, found)
    paired, wide, fixed = describe(ctx, found)
    log(f"pnr_fixup: {len(found)} of {len(flops)} flip-flops stranded ({paired} with their LUT, "
        f"{wide} driving a wide net, {fixed} tied to a LUT that cannot move), "
        f"farthest {before[0]} tiles, {before[1]} tiles in total")

    moved = {}
    for number in range(PASSES):
        count = 0
        for group in stranded(ctx, flops):
            if is_movable(group) and move(ctx, group, sites):
                moved[group[-1].name] = group
                count += 1
        log(f"pnr_fixup: pass {number + 1} moved {count}")
        if count == 0:
            break

    after = summary(ctx, found)
    left = stranded(ctx, flops)
    moved_pairs = [group for group in moved.values() if len(group) == 2]
    moved_wide = sum(1 for group in moved.values() if connections(ctx, group)[1])
    log(f"pnr_fixup: moved {len(moved)} flip-flops ({len(moved_pairs)} with their LUT, "
        f"{moved_wide} driving a wide net), {len(left)} still stranded "
        f"({blocked(ctx, left)} of them with a closer place not taken), "
        f"farthest {after[0]} tiles, {after[1]} tiles in total")

    check_placement(ctx, cells)
    check_pairs(ctx, moved_pairs)
    return {"stranded": len(found), "moved": len(moved), "left": len(left), "before": before, "after": after,
            "pairs": len(moved_pairs), "wide": moved_wide}


if __name__ == "__main__":
    if "ctx" not in globals():
        sys.exit("pnr_fixup: run it inside nextpnr-ecp5 with --pre-route")
    fixup(globals()["ctx"])
