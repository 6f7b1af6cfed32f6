# ctx and PortType come from nextpnr, which runs this file with --run.
LISTED = ("IOLOGIC", "SIOLOGIC", "DCCA", "TRELLIS_IO")

print("cell type pin net driver route_ns")
for name, cell in ctx.cells:
    if cell.type not in LISTED:
        continue
    for pin, port in cell.ports:
        net = port.net
        if net is None or port.type != PortType.PORT_IN or net.driver.cell is None:
            continue
        for user in net.users:
            if user.cell.name == name and user.port == pin:
                delay = ctx.getNetinfoRouteDelay(net, user) / 1000.0
                print(name, cell.type, pin, net.name, net.driver.cell.name, f"{delay:.3f}")
