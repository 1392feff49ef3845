# ============================================================================
# cli.py : command line of the host program
# ============================================================================

import argparse
import sys
from pathlib import Path

from . import registers as reg
from .capture import Capture, Config, start_writers
from .device import LINK_CLOSED, NO_DEVICE, USAGE, Device, HostError
from .records import StreamError
from .transport import DeviceNotFound, EndOfStream, LinkClosed


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a number") from None


def parser():
    top = argparse.ArgumentParser(prog="tsa.py", description="Drive a telemetry sink analyzer over USB.")
    link = top.add_argument_group("transport (FT232H unless --sim or --replay)")
    link.add_argument("--serial", help="serial number of the FT232H")
    link.add_argument("--sim", metavar="PATH", help="socket of the simulated device")
    link.add_argument("--replay", metavar="FILE", help="serve a recorded stream, starting at a record")
    link.add_argument("--rate", type=float, default=6e6, help="replay rate in bytes/s (default 6e6)")
    link.add_argument("--variant", type=int, choices=(0, 1), default=0, help="variant the replay answers")
    top.add_argument("--timeout", type=float, default=0.25, help="answer time-out in s of device time")
    commands = top.add_subparsers(dest="command", required=True)

    commands.add_parser("info", help="ID, status, configuration and counters")
    config = commands.add_parser("config", help="write and check the registers of a TOML file")
    config.add_argument("file")
    register = commands.add_parser("reg", help="read or write one register")
    register.add_argument("addr", type=number)
    register.add_argument("value", type=number, nargs="?")
    phy = commands.add_parser("phy", help="PHY register access through MDIO")
    phy.add_argument("action", choices=("read", "write"))
    phy.add_argument("phy", type=number)
    phy.add_argument("register", type=number)
    phy.add_argument("value", type=number, nargs="?")
    capture = commands.add_parser("capture", help="capture epoch readouts")
    capture.add_argument("--out", required=True)
    capture.add_argument("--epochs", type=int, help="number of readouts (default: until stopped)")
    capture.add_argument("--config", help="TOML file written before the capture and after a reset")
    capture.add_argument("--raw", help="also keep every byte received after alignment in this file")
    capture.add_argument("--no-poll", action="store_true", help="do not poll for a core reset")
    capture.add_argument("--writers", type=int, default=2,
                         help="processes that write the file sets (default 2, 0 writes in this process)")
    capture.add_argument("--verbose", action="store_true")
    report = commands.add_parser("report", help="print the summaries of a capture")
    report.add_argument("folder")
    return top


def open_transport(args, library=None):
    if args.sim:
        from .sim import SimTransport
        return SimTransport(args.sim)
    if args.replay:
        from .replay import ReplayTransport
        try:
            stream = Path(args.replay).read_bytes()
        except OSError as error:
            raise HostError(f"{args.replay}: {error.strerror}", USAGE) from None
        try:
            return ReplayTransport(stream, args.rate, args.variant)
        except StreamError as error:
            raise HostError(f"{args.replay}: {error}", USAGE) from None
    from .ftdi import FtdiTransport
    return FtdiTransport(library=library, serial=args.serial)


# ============================================================================
# Commands
# ============================================================================

def info(device):
    ident = device.read(reg.ID)
    status = device.read(reg.STATUS)
    print(f"ID            0x{ident:08X}  variant {'AB'[ident & 1]}")
    print(f"STATUS        0x{status:08X}  init_done {status & 1}  tag {status >> 1 & 1}  "
          f"readout_busy {status >> 2 & 1}  ports_up 0x{status >> 8 & 0xFF:02X}")
    for addr in (reg.CONTROL, reg.EPOCH_PERIOD, reg.FLOW_LIMIT, reg.CLEAR_MARGIN, reg.EPOCH_NUMBER,
                 reg.GROUP_ENABLE, reg.PHY_CONTROL):
        value = device.read(addr)
        print(f"{reg.name(addr):13s} {value:>10d}  0x{value:08X}")
    enable = device.read(reg.GROUP_ENABLE)
    for group in range(reg.GROUPS):
        if enable >> group & 1:
            prefix = device.read(reg.GROUP_BASE + 2 * group)
            mask = device.read(reg.GROUP_BASE + 2 * group + 1)
            print(f"group {group:2d}      prefix 0x{prefix:08X}  mask 0x{mask:08X}")
    print()
    print(f"{'counter':20s} " + " ".join(f"{'port ' + str(port):>11s}" for port in range(8)))
    values = {addr: device.read(addr) for addr, _, _ in reg.COUNTERS}
    for index, name in enumerate(reg.PORT_COUNTER_NAMES):
        print(f"{name:20s} " + " ".join(f"{values[reg.PORT_COUNTERS + 16 * port + index]:>11d}"
                                        for port in range(8)))
    print()
    for index, name in enumerate(reg.GLOBAL_COUNTER_NAMES):
        print(f"{name:20s} {values[reg.GLOBAL_COUNTERS + index]:>11d}")
    return 0


def report(folder):
    folders = sorted(path for path in Path(folder).iterdir() if (path / "summary.txt").is_file()) \
        if Path(folder).is_dir() else []
    if not folders:
        raise HostError(f"{folder}: no epoch file sets", USAGE)
    for path in folders:
        print(f"== {path.name}")
        print((path / "summary.txt").read_text())
    return 0


def run(args, library=None):
    if args.command == "report":
        return report(args.folder)
    config = None
    if args.command == "config" or getattr(args, "config", None):
        config = Config.load(args.file if args.command == "config" else args.config)

    pool = None
    if args.command == "capture":
        if args.writers < 0:
            raise HostError("--writers must be 0 or more", USAGE)
        if args.writers:
            pool = start_writers(args.writers)
    try:
        device = Device(open_transport(args, library), timeout=args.timeout)
    except BaseException:
        if pool is not None:
            pool.shutdown()
        raise
    capture = None
    try:
        if args.command == "capture":
            capture = Capture(device, args.out, config, args.epochs, not args.no_poll, args.verbose, args.writers,
                              pool)
        raw = open(args.raw, "wb") if getattr(args, "raw", None) else None
        device.raw = raw
        variant = device.realign()
        if args.command == "info":
            return info(device)
        if args.command == "config":
            config.apply(device)
            print(f"{len(config.values) + 2 * len(config.rules)} registers written and read back "
                  f"on variant {'AB'[variant]}")
            return 0
        if args.command == "reg":
            if args.value is None:
                value = device.read(args.addr)
                print(f"{reg.name(args.addr)} 0x{value:08X} {value}")
            else:
                device.write_checked(args.addr, args.value)
                print(f"{reg.name(args.addr)} written 0x{args.value:08X}")
            return 0
        if args.command == "phy":
            if args.action == "read":
                print(f"PHY {args.phy} register {args.register}: 0x{device.phy_read(args.phy, args.register):04X}")
            else:
                if args.value is None:
                    raise HostError("phy write needs a value", USAGE)
                device.phy_write(args.phy, args.register, args.value)
                print(f"PHY {args.phy} register {args.register} written 0x{args.value:04X}")
            return 0

        status = capture.run()
        print(f"{capture.sequence} file sets written to {args.out} ({capture.ended} readouts ended)")
        return status
    finally:
        if capture is not None:
            capture.stop()
        device.close()
        if getattr(device, "raw", None):
            device.raw.close()


def main(argv=None, library=None):
    """Run the program; `library` stands in for the module ftdi1."""
    args = parser().parse_args(argv)
    try:
        return run(args, library)
    except HostError as error:
        print(f"tsa: {error}", file=sys.stderr)
        return error.status
    except DeviceNotFound as error:
        print(f"tsa: {error}", file=sys.stderr)
        return NO_DEVICE
    except (LinkClosed, EndOfStream) as error:
        print(f"tsa: the link closed ({error})", file=sys.stderr)
        return LINK_CLOSED
