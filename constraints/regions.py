# Placement regions, loaded by nextpnr-ecp5 with --pre-place (make REGIONS=1).
# Coordinates are tile columns x and rows y, both ends included: x 0 and 126
# are the left and right I/O, y 0 the SDRAM banks at the top, y 95 bank 8.

REGIONS = {
    # DU 1 report parser, between the PHY 1 receiver (bank 6, left) and the die centre
    "du1_reports": ((2, 24, 60, 58), ["du_port[1].reports."]),

    # DU 1 encapsulator, between its SDRAM reader at the top and the PHY 1 transmitter
    "du1_encap": ((20, 2, 62, 40), ["du_port[1].encap."]),
}

# The schedulers stay free because they work against bearer_ctx every cycle.
# The release flow does not use these boxes. With them bearer_ctx's report
# mapper followed DU 1 to the left, DU 2 and DU 3 followed the mapper, and
# clk_125 lost about a tenth on seeds 1 and 4 while clk_pkt gained nothing.

for region, ((x0, y0, x1, y1), prefixes) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    count = 0
    for name, cell in ctx.cells:
        if name.lstrip("\\").startswith(tuple(prefixes)):
            ctx.constrainCellToRegion(name, region)
            count += 1
    if count == 0:
        raise RuntimeError(f"region {region}: no cell matches {prefixes}")
    print(f"region {region}: {count} cells in x {x0}-{x1}, y {y0}-{y1}")
