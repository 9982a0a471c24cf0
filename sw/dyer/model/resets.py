# ---------------------------------------------------------------------------
# resets.py : domain resets of X lines and their bounds
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from dyer.host import image as host_image
from dyer.host import registers as reg

from .tables import ModelError

# A frame whose last byte arrives this long before a transmit or variant reset has been
# released whole before the reset, because its verdict is due 24 us after that byte.
SETTLE_NS = 30000

# No frame starts before the nominal SWAP of the reload that follows a variant reset, plus
# twice as long again for the register round trips and the probe reads that the nominal
# time leaves out, plus this.
RELOAD_GUARD_NS = 20000

# The testbench queues its first register access this long before the cause ends, and
# writes CONTROL and the reload this long after the recovery time.
RELOAD_DELAY_NS = 1000
PROBE_STEP_NS = 250

# Relay pins: time from a cause in the device to the drop, and from the end of the cause
# to the relays energized again. Causes that the host drives (watchdog kicks, timeout
# writes) add the bridge latency.
RELAY_DROP_NS = 2000
RELAY_HOST_NS = 10000
RELAY_RISE_NS = 40000

WATCHDOG_TICK_NS = 40
SHELL_WDOG_KICK = 0x000C
SHELL_WDOG_TIMEOUT = 0x0010


@dataclass(frozen=True)
class Domain:
    """What an X line does: the part of the device it resets, the time after the line ends
    until that part takes transfers again, whether the relays drop while it lasts, and the
    other parts that it resets with it."""
    part: str
    recovery_ns: int
    relays: bool
    also: tuple = ()


DOMAINS = {
    "rx0": Domain("rx", 2000, False),
    "rx1": Domain("rx", 2000, False),
    "rx2": Domain("rx", 2000, False),
    "rx3": Domain("rx", 2000, False),
    "tx": Domain("tx", 2000, False),
    "tx0": Domain("tx", 2000, False),
    "tx1": Domain("tx", 2000, False),
    "tx2": Domain("tx", 2000, False),
    "tx3": Domain("tx", 2000, False),
    "hram": Domain("none", 2000, False),
    "host": Domain("none", 2000, False),
    "core": Domain("variant", 2000, True),
    "ref": Domain("variant", 25000, True),
    "pll_a": Domain("tx", 15000, True),
    "pll_b": Domain("variant", 20000, True),
    "osc": Domain("variant", 20000, True, ("tx", "hram")),
}


def domain(name, line=None):
    if name not in DOMAINS:
        where = f"line {line}: " if line is not None else ""
        raise ModelError(f"{where}unknown reset domain {name!r}")
    return DOMAINS[name]


def tx_ports(name):
    """Transmit ports that a tx-type reset flushes."""
    if name.startswith("tx") and name[2:].isdigit():
        return [int(name[2:])]
    return [0, 1, 2, 3]


def reload_writes(image):
    """Writes that restore the registers of an image after a variant reset: descriptors,
    classes and SWAP. The table memories and the prefilter keep their contents."""
    memory = (reg.TBL_SEL, reg.TBL_ADDR, reg.TBL_DATA, reg.PF_ADDR, reg.PF_DATA)
    return [(address, value) for address, value in host_image.register_writes(image)
            if address not in memory]


def reload_start_ns(name, release_ns):
    """Time of the CONTROL write and the reload after a variant reset that ends at
    release_ns, once the register probes of the testbench have been answered."""
    return release_ns + DOMAINS[name].recovery_ns + RELOAD_DELAY_NS


def reload_swap_ns(name, release_ns, writes):
    """Nominal SWAP time of the reload after a variant reset that ends at release_ns."""
    return reload_start_ns(name, release_ns) + host_image.load_time_ns(writes)


def reload_quiet_ns(name, release_ns, writes):
    """Time after a variant reset from which frames see the reloaded registers."""
    return reload_swap_ns(name, release_ns, writes) + 2 * host_image.load_time_ns(writes) + \
        RELOAD_GUARD_NS


def probe_times(name, release_ns):
    """Times of the CONTROL reads that the testbench queues around the end of a variant
    reset, one every PROBE_STEP_NS, so that one of them reaches the core in its first
    cycles."""
    first = release_ns - RELOAD_DELAY_NS
    last = release_ns + DOMAINS[name].recovery_ns
    return list(range(first, last + 1, PROBE_STEP_NS))


def watchdog_windows(writes, end_ns):
    """Intervals (expiry, recovery) in which an expired watchdog holds the relays down, the
    recovery None when it lasts to end_ns.

    writes holds (t_ns, address, value) of every shell write in time order. A kick, or a
    write of the timeout, starts the count again, and a timeout of zero turns the watchdog
    off. The watchdog starts turned off, as the testbench leaves it after its boot load.
    """
    windows = []
    timeout = 0
    armed_at = 0
    expired_at = None
    for time, address, value in list(writes) + [(end_ns, None, None)]:
        if timeout and expired_at is None and armed_at + timeout * WATCHDOG_TICK_NS <= time:
            expired_at = armed_at + timeout * WATCHDOG_TICK_NS
        if address is None:
            break
        alive_again = False
        if address == SHELL_WDOG_KICK:
            armed_at = time
            alive_again = True
        elif address == SHELL_WDOG_TIMEOUT:
            armed_at = time
            alive_again = True
            timeout = value
        if expired_at is not None and (alive_again or timeout == 0):
            windows.append((expired_at, time))
            expired_at = None
    if expired_at is not None:
        windows.append((expired_at, None))
    return windows
