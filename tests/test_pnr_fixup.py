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
        self.params = []

    def drive(self, port, net):
        self.ports.append((port, Port(port, net)))
        net.driver = Ref(self, port)

    def load(self, port, net):
        self.ports.append((port, Port(port, net)))
        net.users.append(Ref(self, port))


class Context:
    """Two slices a tile on a 40 by 40 grid, each a LUT (level 2 or 3) and a
    flop (level 0 or 1). A tile takes flops of one clock enable only, which
    stands in for the control-set rule, and a flop on DI must sit in the
    slice of the LUT that drives it."""

    def __init__(self, size=40):
        self.sites = {}
        self.kinds = {}
        for x in range(size):
            for y in range(size):
                for z in range(2):
                    self.sites[f"X{x}/Y{y}/FF{z}"] = (x, y, z)
                    self.kinds[f"X{x}/Y{y}/FF{z}"] = pnr_fixup.FLOP
                    self.sites[f"X{x}/Y{y}/LUT{z}"] = (x, y, z + 2)
                    self.kinds[f"X{x}/Y{y}/LUT{z}"] = pnr_fixup.LUT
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
        return self.kinds[bel]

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
            if self.sites[other][:2] != (x, y) or cell.type != pnr_fixup.FLOP:
                continue
            enables.add(enable_of(cell))
            data = dict(cell.ports).get("DI")
            if data is not None and data.net.driver.cell.bel != other.replace("FF", "LUT"):
                return False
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
    flop.load("M", data)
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


def paired_design():
    """A LUT and its flop together at (39,39), the LUT fed from (5,5) and
    the flop loading (7,5) with its enable from (6,6)."""
    ctx = Context()
    driver = logic(ctx, "driver", "X5/Y5/LUT0")
    load = logic(ctx, "load", "X7/Y5/LUT0")
    enable_driver = logic(ctx, "enable_driver", "X6/Y6/LUT0")
    lut = logic(ctx, "lut", "X39/Y39/LUT1")
    flop = ctx.add(Cell("flop", pnr_fixup.FLOP))
    inputs, data, out, enable_net = Net("inputs"), Net("data"), Net("out"), Net("en")
    driver.drive("F", inputs)
    lut.load("A", inputs)
    lut.drive("F", data)
    flop.load("DI", data)
    flop.drive("Q", out)
    load.load("A", out)
    enable_driver.drive("F", enable_net)
    flop.load("CE", enable_net)
    ctx.bindBel("X39/Y39/FF1", flop, flop.belStrength)
    return ctx, lut, flop


def test_a_stranded_pair_moves_together():
    ctx, lut, flop = paired_design()
    assert pnr_fixup.is_paired(ctx, flop)
    result = pnr_fixup.fixup(ctx, log=quiet)
    assert result["stranded"] == 1 and result["moved"] == 1 and result["pairs"] == 1 and result["left"] == 0
    assert pnr_fixup.location(ctx, lut.bel) == pnr_fixup.location(ctx, flop.bel) == (6, 5)
    assert (lut.bel, flop.bel) == ("X6/Y5/LUT0", "X6/Y5/FF0")
    assert pnr_fixup.is_paired(ctx, flop)
    assert "X39/Y39/LUT1" not in ctx.bound and "X39/Y39/FF1" not in ctx.bound


def test_a_pair_skips_a_slice_it_cannot_share():
    ctx, lut, flop = paired_design()
    other = ctx.add(Cell("other", pnr_fixup.FLOP))
    other.load("CE", Net("other_enable"))
    ctx.bindBel("X6/Y5/FF1", other, other.belStrength)
    result = pnr_fixup.fixup(ctx, log=quiet)
    assert result["pairs"] == 1
    assert pnr_fixup.location(ctx, flop.bel) != (6, 5)
    assert pnr_fixup.location(ctx, lut.bel) == pnr_fixup.location(ctx, flop.bel)
    assert pnr_fixup.distance(pnr_fixup.location(ctx, flop.bel), (6, 5)) == 1


def test_a_flop_fed_from_a_carry_lut_stays_with_it():
    ctx, lut, flop = paired_design()
    lut.params.append(("MODE", "CCU2"))
    result = pnr_fixup.fixup(ctx, log=quiet)
    assert result["stranded"] == 1 and result["moved"] == 0 and result["left"] == 1
    assert (lut.bel, flop.bel) == ("X39/Y39/LUT1", "X39/Y39/FF1")


def test_a_stranded_lut_is_not_a_near_connection_of_its_flop():
    ctx, lut, flop = paired_design()
    points, wide = pnr_fixup.connections(ctx, pnr_fixup.group_of(ctx, flop))
    assert sorted(points) == [(5, 5), (6, 6), (7, 5)] and wide == []


def wide_design():
    """A flop at (39,39) fed from (38,38) that drives a net of 70 LUTs on
    x 2 to 15 and y 2 to 6."""
    ctx = Context()
    driver = logic(ctx, "driver", "X38/Y38/LUT0")
    flop = ctx.add(Cell("flop", pnr_fixup.FLOP))
    data, out = Net("data"), Net("out")
    driver.drive("F", data)
    flop.load("M", data)
    flop.drive("Q", out)
    for number in range(70):
        x, y = 2 + number % 14, 2 + number // 14
        logic(ctx, f"user{number}", f"X{x}/Y{y}/LUT0").load("A", out)
    ctx.bindBel("X39/Y39/FF0", flop, flop.belStrength)
    return ctx, flop


def test_a_flop_driving_a_wide_net_moves_to_its_users():
    ctx, flop = wide_design()
    points, wide = pnr_fixup.connections(ctx, (flop,))
    assert len(points) == 71 and len(wide) == 70
    result = pnr_fixup.fixup(ctx, log=quiet)
    assert result["stranded"] == 1 and result["moved"] == 1 and result["wide"] == 1 and result["left"] == 0
    assert pnr_fixup.location(ctx, flop.bel) == (9, 4)


def test_a_flop_driving_a_wide_net_near_its_users_stays():
    ctx, flop = wide_design()
    ctx.unbindBel("X39/Y39/FF0")
    ctx.bindBel("X12/Y12/FF0", flop, flop.belStrength)
    assert pnr_fixup.stranded(ctx, [flop]) == []


def fanout_design(chained=False):
    """A flop at (39,39) that drives 20 LUTs on x 5 to 9 and y 5 to 8 and
    one at (37,39), with its data from a LUT at (38,38) or, as the last
    stage of a synchronizer, from a flop beside it."""
    ctx = Context()
    flop = ctx.add(Cell("flop", pnr_fixup.FLOP))
    data, out = Net("data"), Net("out")
    if chained:
        stage = ctx.add(Cell("stage", pnr_fixup.FLOP), "X39/Y39/FF1")
        stage.drive("Q", data)
    else:
        logic(ctx, "driver", "X38/Y38/LUT0").drive("F", data)
    flop.load("M", data)
    flop.drive("Q", out)
    for number in range(20):
        x, y = 5 + number % 5, 5 + number // 5
        logic(ctx, f"user{number}", f"X{x}/Y{y}/LUT0").load("A", out)
    logic(ctx, "near_user", "X37/Y39/LUT0").load("A", out)
    ctx.bindBel("X39/Y39/FF0", flop, flop.belStrength)
    return ctx, flop


def test_a_flop_far_from_most_of_its_users_moves_to_them():
    ctx, flop = fanout_design()
    assert pnr_fixup.DRIVER_FANOUT < 21 <= pnr_fixup.FANOUT_LIMIT
    result = pnr_fixup.fixup(ctx, log=quiet)
    assert result["stranded"] == 1 and result["moved"] == 1 and result["wide"] == 1
    assert pnr_fixup.location(ctx, flop.bel) == (7, 7)


def test_the_last_stage_of_a_synchronizer_stays_with_its_chain():
    ctx, flop = fanout_design(chained=True)
    assert pnr_fixup.is_chained(ctx, flop)
    result = pnr_fixup.fixup(ctx, log=quiet)
    assert result["stranded"] == 0 and result["moved"] == 0
    assert flop.bel == "X39/Y39/FF0"


def test_spread_is_the_total_distance():
    points = [(1, 2), (5, 9), (5, 9), (30, 0)]
    spread = pnr_fixup.Spread(points)
    for tile in [(0, 0), (5, 9), (17, 3), (40, 40), (5, 3)]:
        assert spread(tile) == pnr_fixup.total(tile, points)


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
    points, wide = pnr_fixup.connections(ctx, (flop,))
    assert sorted(points) == [(5, 5), (6, 6), (7, 5)] and wide == []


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
