"""Pulls stranded flip-flops back towards their logic between placement and routing (nextpnr-ecp5 --pre-route)."""
import sys

# A flip-flop is stranded when every cell it connects to is more than
# STRANDED tiles away (Manhattan distance). Clock nets and nets with more
# than FANOUT_LIMIT users say nothing about where a flop belongs, so they
# are left out of its connections.
STRANDED = 25
FANOUT_LIMIT = 64
SEARCH_RADIUS = 60
PASSES = 3

FLOP = "TRELLIS_FF"
CLOCK_PORTS = {"CLK"}
GLOBAL_BUFFERS = {"DCCA", "DCSC"}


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


def is_clock_net(net):
    driver = net.driver.cell
    return driver is not None and driver.type in GLOBAL_BUFFERS


def neighbours(ctx, cell):
    """Cells that share a data or control net with `cell`, as placed now."""
    found = []
    for port_name, port in cell.ports:
        net = port.net
        if net is None or port_name in CLOCK_PORTS or is_clock_net(net):
            continue
        if len(net.users) > FANOUT_LIMIT:
            continue
        users = items(net.users)
        others = [net.driver.cell] + [user.cell for user in users]
        for other in others:
            if other is None or other.name == cell.name:
                continue
            if other.bel is None:
                raise FixupError(f"{other.name} is not placed")
            found.append(location(ctx, other.bel))
    return found


def flop_sites(ctx):
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == FLOP:
            sites.setdefault(location(ctx, bel), []).append(bel)
    return sites


def is_paired(ctx, cell):
    """True when the flop may take its data from the LUT beside it."""
    for port_name, port in cell.ports:
        net = port.net
        if port_name != "DI" or net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        return driver.bel is not None and location(ctx, driver.bel) == location(ctx, cell.bel)
    return False


def stranded(ctx, cells):
    found = []
    for cell in cells:
        if cell.type != FLOP or cell.bel is None or is_fixed(cell) or is_paired(ctx, cell):
            continue
        points = neighbours(ctx, cell)
        if points and nearest(location(ctx, cell.bel), points) > STRANDED:
            found.append(cell)
    return found


# A flop that the packer paired with its LUT can only take its data from
# that LUT's output in the same slice, and the router finds no path when it
# is moved alone. Flops whose data comes from the same tile are never moved.

def is_fixed(cell):
    return str(cell.belStrength).endswith("STRENGTH_USER")


def try_site(ctx, cell, bel, strength):
    if not ctx.checkBelAvail(bel):
        return False
    ctx.bindBel(bel, cell, strength)
    if ctx.isBelLocationValid(bel, False):
        return True
    ctx.unbindBel(bel)
    return False


def move(ctx, cell, sites):
    """Moves `cell` to the first valid free site in rings around the median
    of its connections that shortens its connections, or leaves it where it is."""
    points = neighbours(ctx, cell)
    old_bel = cell.bel
    old_point = location(ctx, old_bel)
    old_total = total(old_point, points)
    strength = cell.belStrength
    target = centre(points)

    ctx.unbindBel(old_bel)
    for tile in tiles_by_distance(target, SEARCH_RADIUS):
        if total(tile, points) >= old_total:
            continue
        for bel in sites.get(tile, ()):
            if not try_site(ctx, cell, bel, strength):
                continue

            # Leaving a site must not break the slice it leaves behind
            if ctx.isBelLocationValid(old_bel, False):
                return True
            ctx.unbindBel(bel)
            break

    if not try_site(ctx, cell, old_bel, strength):
        raise FixupError(f"{cell.name} cannot go back to {old_bel}")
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


def summary(ctx, cells):
    distances = [nearest(location(ctx, cell.bel), neighbours(ctx, cell)) for cell in cells]
    return (max(distances, default=0), sum(distances))


def report(text):
    print(text, flush=True)


def fixup(ctx, log=report):
    cells = []
    for _, cell in ctx.cells:
        cells.append(cell)
    flops = [cell for cell in cells if cell.type == FLOP]
    sites = flop_sites(ctx)
    if flops and not sites:
        raise FixupError(f"the device offers no {FLOP} site")

    found = stranded(ctx, flops)
    before = summary(ctx, found)
    log(f"pnr_fixup: {len(found)} of {len(flops)} flip-flops stranded, "
        f"farthest {before[0]} tiles, {before[1]} tiles in total")

    moved = set()
    for number in range(PASSES):
        count = 0
        for cell in stranded(ctx, flops):
            if move(ctx, cell, sites):
                moved.add(cell.name)
                count += 1
        log(f"pnr_fixup: pass {number + 1} moved {count}")
        if count == 0:
            break

    after = summary(ctx, found)
    left = stranded(ctx, flops)
    log(f"pnr_fixup: moved {len(moved)} flip-flops, {len(left)} still stranded, "
        f"farthest {after[0]} tiles, {after[1]} tiles in total")

    check_placement(ctx, cells)
    return {"stranded": len(found), "moved": len(moved), "left": len(left), "before": before, "after": after}


if __name__ == "__main__":
    if "ctx" not in globals():
        sys.exit("pnr_fixup: run it inside nextpnr-ecp5 with --pre-route")
    fixup(globals()["ctx"])
