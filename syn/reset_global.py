# Put the chip-wide reset on a global network, a DCCA between its driver and every LSR pin.
# nextpnr-ecp5 promotes only clocks, so the core reset, over 12,000 asynchronous resets spread
# over the whole die, was one fabric net, and router1 spent most of its time on the stuck seeds
# routing its arcs again and again (runs/closure/06_routing_cause.md). Nets with fewer LSR pins
# stay in the fabric.
#
# make pnr runs this file three times: --pre-pack, --pre-place and --post-route. Only globals 0
# to 7 reach LSR pins, and nextpnr hands out globals, the lowest first, to the DCCAs in the
# reverse order of their making. A DCCA made before packing comes after the ten clock DCCAs, gets
# no global, and nextpnr then leaves its net unrouted without an error. So after packing the
# reset's DCCA swaps its nets and its site with the DCCA that nextpnr will meet first, and after
# routing every LSR pin of the reset must be on the global.
import os

MIN_LSR = int(os.environ.get("RESET_GLOBAL_MIN_LSR", "4000"))
BUFFER = "$reset_gbuf$"
GLOBAL = "$reset_global"


def each(iterable):
    # the Python bindings' iterators have no __iter__ of their own
    items = []
    iterator = iter(iterable)
    while True:
        try:
            items.append(next(iterator))
        except StopIteration:
            return items


def before_packing(ctx):
    chosen = []
    for name, net in each(ctx.nets):
        if net.driver.cell is None or name in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
            continue
        users = each(net.users)
        count = sum(1 for user in users if user.port == "LSR")
        if count >= MIN_LSR:
            if count != len(users):
                raise RuntimeError("reset_global: %s drives other pins than LSR" % name)
            chosen.append((count, name))
    if not chosen:
        raise RuntimeError("reset_global: no net drives %d or more LSR pins" % MIN_LSR)

    for count, name in sorted(chosen, reverse=True):
        users = [(user.cell.name, user.port) for user in each(ctx.nets[name].users)]
        buffer = ctx.createCell(BUFFER + name, "DCCA")
        buffer.addInput("CLKI")
        buffer.addInput("CE")
        buffer.addOutput("CLKO")
        ctx.createNet(name + GLOBAL)
        for cell, port in users:
            ctx.disconnectPort(cell, port)
            ctx.connectPort(name + GLOBAL, cell, port)
        ctx.connectPort(name, buffer.name, "CLKI")
        ctx.connectPort(name + GLOBAL, buffer.name, "CLKO")
        print("reset_global: %s, %d LSR pins, buffered" % (name, count))


def before_placement(ctx):
    buffers = [cell for name, cell in each(ctx.cells) if name.startswith(BUFFER)]
    if not buffers:
        raise RuntimeError("reset_global: no reset buffer from before packing")

    # the first DCCAs in nextpnr's order take over the resets, each with the other's site
    for place, buffer in enumerate(buffers):
        first = [cell for name, cell in each(ctx.cells) if cell.type == "DCCA"][place]
        if first.ports["CLKO"].net.name.endswith(GLOBAL):
            continue
        nets = {}
        for cell in (first, buffer):
            for port in ("CLKI", "CLKO"):
                nets[(cell.name, port)] = cell.ports[port].net.name
                ctx.disconnectPort(cell.name, port)
        for port in ("CLKI", "CLKO"):
            ctx.connectPort(nets[(buffer.name, port)], first.name, port)
            ctx.connectPort(nets[(first.name, port)], buffer.name, port)
        sites = (str(first.bel), str(buffer.bel))
        ctx.unbindBel(first.bel)
        ctx.unbindBel(buffer.bel)
        first.setAttr("BEL", sites[1])
        buffer.setAttr("BEL", sites[0])
        print("reset_global: %s now drives %s from %s, and %s drives %s" % (
            first.name, nets[(buffer.name, "CLKO")], sites[1], buffer.name, nets[(first.name, "CLKO")]))


def after_routing(ctx):
    nets = [net for name, net in each(ctx.nets) if name.endswith(GLOBAL)]
    if not nets:
        raise RuntimeError("reset_global: no reset global in the routed design")
    for net in nets:
        users = each(net.users)
        missing = 0
        for user in users:
            bound = ctx.getBoundWireNet(ctx.getBelPinWire(user.cell.bel, "LSR"))
            if bound is None or bound.name != net.name:
                missing += 1
        if missing:
            raise RuntimeError("reset_global: %d of the %d LSR pins of %s are not on its global"
                               % (missing, len(users), net.name))
        print("reset_global: all %d LSR pins of %s on its global" % (len(users), net.name))


if "ctx" in globals():
    resets = [net for name, net in each(ctx.nets) if name.endswith(GLOBAL)]
    if not resets:
        before_packing(ctx)
    elif each(resets[0].users)[0].cell.bel is None:
        before_placement(ctx)
    else:
        after_routing(ctx)
