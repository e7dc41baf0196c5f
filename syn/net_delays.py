# nextpnr --run script: routed delay of every net to every cell input, one line each, for
# the crossing check. nextpnr's detailed timing report leaves out some nets, distributed RAM
# read data among them. Output file from NET_DELAYS_OUT.
import os

path = os.environ.get("NET_DELAYS_OUT")
if not path:
    raise SystemExit("net_delays.py: NET_DELAYS_OUT is not set")

count = 0
unrouted = 0
with open(path + ".tmp", "w") as out:
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        if len(net.wires) == 0:
            unrouted += 1
            if unrouted <= 20:
                print("net_delays.py: no routing on %s, driven by %s.%s" % (name, net.driver.cell.name, net.driver.port))
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write("%s\t%s\t%.4f\n" % (user.cell.name, user.port, delay))
            count += 1
print("net_delays.py: %d nets with a driver have no routing and are left out" % unrouted)
os.rename(path + ".tmp", path)
print("net_delays.py: %d pins written to %s" % (count, path))
