"""The stranded flip-flop fixup on a small made-up placement."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

import pnr_fixup  # noqa: E402


class Loc:
    def __init__(self, x, y, z):
        self.x, self.y, self.z = x, y, z


class Ref:
    def __init__(self, cell, port):
        self.cell, self.port = cell, port


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = Ref(None, "")
        self.users = []


class Port:
    def __init__(self, name, net):
        self.name, self.net = name, net


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.type = kind
        self.bel = None
        self.belStrength = "PlaceStrength.STRENGTH_WEAK"
        self.ports = []

    def drive(self, port, net):
        self.ports.append((port, Port(port, net)))
        net.driver = Ref(self, port)

    def load(self, port, net):
        self.ports.append((port, Port(port, net)))
        net.users.append(Ref(self, port))


class Context:
    """Two flop sites a tile on a 40 by 40 grid. A tile takes flops of one
    clock enable only, which stands in for the control-set rule."""

    def __init__(self, size=40):
        self.sites = {}
        for x in range(size):
            for y in range(size):
                for z in range(2):
                    self.sites[f"X{x}/Y{y}/FF{z}"] = (x, y, z)
        self.bound = {}
        self.cells = []

    def add(self, cell, bel=None):
        self.cells.append((cell.name, cell))
        if bel is not None:
            self.bindBel(bel, cell, cell.belStrength)
        return cell

    def getBels(self):
        return list(self.sites)

    def getBelType(self, bel):
        return pnr_fixup.FLOP

    def getBelLocation(self, bel):
        return Loc(*self.sites[bel])

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound and cell.bel is None
        self.bound[bel] = cell
        cell.bel = bel
        cell.belStrength = strength

    def unbindBel(self, bel):
        cell = self.bound.pop(bel)
        cell.bel = None

    def isBelLocationValid(self, bel, explain):
        x, y, _ = self.sites[bel]
        enables = set()
        for other, cell in self.bound.items():
            if self.sites[other][:2] == (x, y) and cell.type == pnr_fixup.FLOP:
                enables.add(enable_of(cell))
        return len(enables) <= 1


def enable_of(cell):
    for name, port in cell.ports:
        if name == "CE":
            return port.net.name
    return None


def logic(ctx, name, bel):
    return ctx.add(Cell(name, "TRELLIS_COMB"), bel)


def stranded_design(enable="en"):
    """A flop at (39,39) between a driver at (5,5) and a load at (7,5)."""
    ctx = Context()
    driver = logic(ctx, "driver", "X5/Y5/FF0")
    load = logic(ctx, "load", "X7/Y5/FF0")
    enable_driver = logic(ctx, "enable_driver", "X6/Y6/FF0")
    flop = ctx.add(Cell("flop", pnr_fixup.FLOP))
    data, out, enable_net = Net("data"), Net("out"), Net(enable)
    driver.drive("F", data)
    flop.load("DI", data)
    flop.drive("Q", out)
    load.load("A", out)
    enable_driver.drive("F", enable_net)
    flop.load("CE", enable_net)
    ctx.bindBel("X39/Y39/FF0", flop, flop.belStrength)
    return ctx, flop


def quiet(text):
    pass


def test_a_stranded_flop_moves_next_to_its_logic():
    ctx, flop = stranded_design()
    result = pnr_fixup.fixup(ctx, log=quiet)
    assert result["stranded"] == 1 and result["moved"] == 1 and result["left"] == 0
    assert result["before"] == (66, 66)
    assert pnr_fixup.location(ctx, flop.bel) == (6, 5)
    assert result["after"] == (1, 1)


def test_a_site_of_another_control_set_is_passed_over():
    ctx, flop = stranded_design()
    other = ctx.add(Cell("other", pnr_fixup.FLOP))
    other.load("CE", Net("other_enable"))
    ctx.bindBel("X6/Y5/FF0", other, other.belStrength)
    result = pnr_fixup.fixup(ctx, log=quiet)
    assert result["moved"] == 1
    assert pnr_fixup.location(ctx, flop.bel) != (6, 5)
    assert pnr_fixup.distance(pnr_fixup.location(ctx, flop.bel), (6, 5)) == 1


def test_a_flop_without_a_valid_site_stays_placed():
    ctx, flop = stranded_design()
    rule = ctx.isBelLocationValid

    def only_home(bel, explain):
        if ctx.bound.get(bel) is flop:
            return bel == "X39/Y39/FF0"
        return rule(bel, explain)

    ctx.isBelLocationValid = only_home
    result = pnr_fixup.fixup(ctx, log=quiet)
    assert result["moved"] == 0 and result["left"] == 1
    assert flop.bel == "X39/Y39/FF0"


def test_a_flop_fed_from_its_own_tile_is_left_alone():
    ctx, flop = stranded_design()
    data = dict(flop.ports)["DI"].net
    data.users.extend(Ref(Cell(f"far{i}", pnr_fixup.FLOP), "DI") for i in range(pnr_fixup.FANOUT_LIMIT))
    data.driver.cell.bel = None
    ctx.bound.pop("X5/Y5/FF0")
    ctx.bindBel("X39/Y39/FF1", data.driver.cell, "PlaceStrength.STRENGTH_WEAK")
    assert pnr_fixup.is_paired(ctx, flop)
    assert pnr_fixup.stranded(ctx, [flop]) == []


def test_clock_and_wide_nets_do_not_count_as_connections():
    ctx, flop = stranded_design()
    clock = Net("clk")
    buffer = logic(ctx, "buffer", "X20/Y0/FF0")
    buffer.type = "DCCA"
    buffer.drive("CLKO", clock)
    flop.load("CLK", clock)
    reset = Net("reset")
    logic(ctx, "reset_driver", "X30/Y30/FF0").drive("F", reset)
    flop.load("LSR", reset)
    reset.users.extend(Ref(Cell(f"far{i}", pnr_fixup.FLOP), "LSR") for i in range(pnr_fixup.FANOUT_LIMIT))
    assert sorted(pnr_fixup.neighbours(ctx, flop)) == [(5, 5), (6, 6), (7, 5)]


def test_rings_are_ordered_by_distance():
    tiles = list(pnr_fixup.tiles_by_distance((10, 10), 3))
    assert tiles[0] == (10, 10)
    assert len(tiles) == len(set(tiles)) == 1 + 4 + 8 + 12
    distances = [pnr_fixup.distance(tile, (10, 10)) for tile in tiles]
    assert distances == sorted(distances)


def test_check_fails_on_an_unplaced_cell():
    ctx, flop = stranded_design()
    ctx.unbindBel(flop.bel)
    with pytest.raises(pnr_fixup.FixupError, match="flop is not placed"):
        pnr_fixup.check_placement(ctx, [cell for _, cell in ctx.cells])


def test_check_fails_on_an_invalid_site():
    ctx, flop = stranded_design()
    other = ctx.add(Cell("other", pnr_fixup.FLOP))
    other.load("CE", Net("other_enable"))
    ctx.bindBel("X39/Y39/FF1", other, other.belStrength)
    with pytest.raises(pnr_fixup.FixupError, match="invalid site"):
        pnr_fixup.check_placement(ctx, [cell for _, cell in ctx.cells])


def test_fixup_fails_when_a_connection_is_unplaced():
    ctx, flop = stranded_design()
    ctx.unbindBel("X7/Y5/FF0")
    with pytest.raises(pnr_fixup.FixupError, match="load is not placed"):
        pnr_fixup.fixup(ctx, log=quiet)


def test_script_refuses_to_run_outside_nextpnr():
    result = subprocess.run([sys.executable, str(ROOT / "flow/pnr_fixup.py")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "--pre-route" in result.stderr
