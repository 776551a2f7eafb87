# Dedicated routes into the global clock buffers, run by nextpnr-ecp5 --pre-route.
#
# The mid-mux wires that carry PCLK pins, PLL outputs and edge-clock divider
# outputs to the DCCs sit in tile X0/Y0, far from the pins they join. Given a
# pad that feeds both its edge clock and a DCC, router2 reached the DCC over
# general routing in our runs, and router1 over the PCLK wire. We therefore
# bind the dedicated route of every DCC fed by a pad, a PLL or a CLKDIVF
# before routing starts, and stop the run if one of them has none.
import re

DEDICATED = re.compile(r"G_\w+|JINCK|JPADDI|J[LR]CDIVX\d")
SOURCES = ("TRELLIS_IO", "EHXPLLL", "CLKDIVF")
MAX_PIPS = 8


def basename(wire):
    return str(wire).split("/", 2)[2]


def dedicated_route(net, source, sink):
    """Pips of the shortest route from source to sink over dedicated clock wires."""
    reached = {str(source): None}
    frontier = [source]
    for _ in range(MAX_PIPS):
        following = []
        for wire in frontier:
            for pip in ctx.getPipsDownhill(wire):
                target = ctx.getPipDstWire(pip)
                if str(target) in reached:
                    continue
                if str(target) != str(sink) and not DEDICATED.fullmatch(basename(target)):
                    continue
                owner = ctx.getBoundWireNet(target)
                if owner is not None and owner.name != net.name:
                    continue
                reached[str(target)] = pip
                if str(target) == str(sink):
                    pips = []
                    while reached[str(target)] is not None:
                        pip = reached[str(target)]
                        pips.append(pip)
                        target = ctx.getPipSrcWire(pip)
                    return pips[::-1]
                following.append(target)
        frontier = following
    return None


for name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    net = cell.ports["CLKI"].net
    driver = net.driver.cell
    if driver is None or driver.type not in SOURCES:
        print(f"clock_routes: {name} is fed by {driver.type if driver else 'nothing'}, left to the router")
        continue
    source = ctx.getBelPinWire(driver.bel, net.driver.port)
    sink = ctx.getBelPinWire(cell.bel, "CLKI")
    pips = dedicated_route(net, source, sink)
    if pips is None:
        raise RuntimeError(f"no dedicated route from {driver.name}.{net.driver.port} at {driver.bel} "
                           f"to {name} at {cell.bel}")
    if ctx.getBoundWireNet(source) is None:
        ctx.bindWire(source, net, STRENGTH_LOCKED)
    for pip in pips:
        if ctx.getBoundPipNet(pip) is None:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
    wires = " > ".join([str(source)] + [str(ctx.getPipDstWire(pip)) for pip in pips])
    print(f"clock_routes: {net.name} into {name} at {cell.bel}: {wires}")
