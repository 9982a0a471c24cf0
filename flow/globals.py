# ---------------------------------------------------------------------------
# globals.py : nextpnr hook, order of the global clock buffers
# ---------------------------------------------------------------------------
# Runs as --pre-pack. nextpnr-ecp5 0.11.1 gives only globals 0 to 7 to a
# clock that reaches a non-clock pin (a block RAM clock counts as one). At the
# start of routing it walks its cell table from the newest cell back, hands
# each buffer the lowest free global, and silently leaves a clock on general
# routing once those eight are gone. The buffers that its promotion creates at
# the end of packing are the newest cells, so they are walked first. An empty
# buffer is created here only for each clock that reaches clock pins alone.
# Packing leaves these in older slots of the table and the promotion fills
# them in place, so they are walked after every clock that needs one of
# globals 0 to 7. flow/pnr_report.py still counts the clocks left on general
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
    pins, io_pins, fabric = 0, 0, False
    for user in net.users:
        pin = (str(user.cell.type), str(user.port))
        if pin[1] == "CLKFB":
            continue
        if pin in CLOCK_PINS or pin[1] in IO_CLOCK_PINS:
            pins += 1
            io_pins += pin[1] in IO_CLOCK_PINS
        else:
            fabric = True
    if pins == 0:
        continue
    driver = net.driver.cell
    packed = f"{name}$TRELLIS_IO_IN" if driver is not None and str(driver.type) == "$nextpnr_ibuf" else name
    # nextpnr promotes a clock with five clock pins, or with one in an I/O cell
    clocks[packed] = (pins, fabric, pins >= 5 or io_pins > 0)

fabric_clocks = sorted(name for name, (_, fabric, _) in clocks.items() if fabric)
if len(clocks) > 16:
    fail(f"{len(clocks)} clocks for 16 globals")
if len(fabric_clocks) > 8:
    fail(f"{len(fabric_clocks)} clocks reach non-clock pins, only globals 0 to 7 can: {fabric_clocks}")

# ===========================================================================
# empty buffers for the clock-pin-only clocks
# ===========================================================================
# A buffer left empty would stop the global router, so none is made for a
# clock that nextpnr will not promote.
for name in sorted(name for name, (_, fabric, promoted) in clocks.items() if promoted and not fabric):
    cell = ctx.createCell(f"$gbuf${name}", "DCCA")
    cell.addInput("CLKI")
    cell.addInput("CE")
    cell.addOutput("CLKO")

for name in sorted(clocks):
    pins, fabric, promoted = clocks[name]
    kind = "also other pins" if fabric else "clock pins only, buffer made here" if promoted else "not promoted"
    print(f"globals: {name}, {pins} clock pins, {kind}")
