# ---------------------------------------------------------------------------
# globals.py : nextpnr hook, order of the global clock buffers
# ---------------------------------------------------------------------------
# Runs as --pre-pack. nextpnr-ecp5 0.11.1 gives only globals 0 to 7 to a
# clock that reaches a non-clock pin (a block RAM clock counts as one), takes
# its buffers in the order of its cell table, hands each the lowest free
# global, and silently leaves a clock on general routing once those eight are
# gone. With ten clocks, eight of them reaching other pins, its own order left
# the core clock and the host clock off the globals. An empty buffer of each
# clock's name is created here before packing, clocks that reach only clock
# pins first, and the promotion fills each one in place. This changes the
# order but does not set it (the order seen after packing is not the one
# created here), so flow/pnr_report.py counts the clocks left on general
# routing in every run.
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_DPR16X4", "WCK")}
IO_CLOCK_PINS = {"SCLK", "ECLK"}


def fail(message):
    raise SystemExit(f"globals: {message}")


# ===========================================================================
# clock nets as nextpnr will name them
# ===========================================================================
# The I/O packer renames the net behind an input buffer, and a PLL feedback
# input stays ahead of the buffer.
clocks = {}
for name, net in ctx.nets:
    pins, fabric = 0, False
    for user in net.users:
        pin = (str(user.cell.type), str(user.port))
        if pin[1] == "CLKFB":
            continue
        if pin in CLOCK_PINS or pin[1] in IO_CLOCK_PINS:
            pins += 1
        else:
            fabric = True
    if pins == 0:
        continue
    driver = net.driver.cell
    packed = f"{name}$TRELLIS_IO_IN" if driver is not None and str(driver.type) == "$nextpnr_ibuf" else name
    clocks[packed] = (pins, fabric)

fabric_clocks = sorted(name for name, (_, fabric) in clocks.items() if fabric)
if len(clocks) > 16:
    fail(f"{len(clocks)} clocks for 16 globals")
if len(fabric_clocks) > 8:
    fail(f"{len(fabric_clocks)} clocks reach non-clock pins, only globals 0 to 7 can: {fabric_clocks}")

# ===========================================================================
# empty buffers, clock-pin-only clocks first
# ===========================================================================
for name in sorted(clocks, key=lambda item: (clocks[item][1], clocks[item][0], item)):
    cell = ctx.createCell(f"$gbuf${name}", "DCCA")
    cell.addInput("CLKI")
    cell.addInput("CE")
    cell.addOutput("CLKO")
    print(f"globals: buffer for {name}, {clocks[name][0]} clock pins, "
          f"{'also other pins' if clocks[name][1] else 'clock pins only'}")
