#!/usr/bin/env python3
# ============================================================================
# run.py : build and run the top-level testbench cases
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
YOSYS_ECP5 = Path("/usr/local/share/yosys/ecp5")

CI_CASES = [
    "smoke_short", "errors_fcs_rxer", "malformed_stacks", "forwarding_same_flow",
    "swap_traffic", "e2e_wrap_16bit", "reset_core", "reset_usb", "reset_core_burst", "reset_usb_tail",
    "reset_usb_banks",
    "reset_usb_txe", "reset_tx", "reset_rx",
    "clock_loss_rejoin", "drift_ppm", "lane_backpressure_swap", "host_stall_swap",
    "host_stall_begin", "flows_overflow", "mdio_access", "mdio_reset", "mdio_turnaround", "vlan_mixed",
    "vlan_malformed", "host_socket_smoke", "host_open_streaming", "host_registers", "host_capture_vlan",
    "host_core_reset", "host_usb_reset", "host_read_only_close", "switch_ids", "path_change", "same_word_race",
    "link_saturation", "switch_id_route_change",
]

MODEL_FILES = ["tb_pkg.sv", "ehxplll.sv", "iddrx1f.sv", "oddrx1f.sv", "io_reg.sv", "bb.sv",
               "rgmii_phy.sv", "zbt_sram.sv", "usb_host.sv", "mdio_phy.sv"]

# DPI server through which a host program drives the USB host model
USB_SOCKET = ROOT / "tb" / "dpi" / "usb_socket.cpp"

CORE_PERIOD_NS = 1000.0 / 90.0
MAX_JOBS = 4

# Verilator's makefile compiles the model and its runtime with -Os. Most of
# the run time goes to the scheduler and the trigger code, and -O3 cuts it by
# about a third. The optimizer takes most of the build time of the flat
# netlist, so the netlist is built at -O0 with its functions split.
RTL_MAKEFLAGS = ["OPT_FAST=-O3", "OPT_GLOBAL=-O3", "OPT_SLOW=-O1"]
NETLIST_MAKEFLAGS = ["OPT_FAST=-O0", "OPT_GLOBAL=-O2", "OPT_SLOW=-O0"]
NETLIST_SPLIT = ["--output-split-cfuncs", "5000"]

# Escaped names of the swap and init_done probes in the flat netlist. The
# trailing space ends an escaped identifier.
NETLIST_PROBES = ["+define+TSA_SWAP_TAG=dut.\\u_host.current_tag ",
                  "+define+TSA_INIT_DONE=dut.\\u_host.init_done "]


# ---------------------------------------------------------------- sources

def rtl_sources(filelist):
    if filelist:
        files = []
        for line in Path(filelist).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                path = Path(line)
                files.append(path if path.is_absolute() else (Path(filelist).parent / path).resolve())
        return files
    rtl = ROOT / "rtl"
    if not (rtl / "tsa_top.sv").exists():
        raise RuntimeError("rtl/tsa_top.sv not found")
    package = rtl / "tsa_pkg.sv"
    others = sorted(p for p in rtl.rglob("*.sv") if p != package)
    return [package] + others


def model_sources(netlist):
    models = ROOT / "tb" / "models"
    files = [models / name for name in MODEL_FILES if not (netlist and name == "bb.sv")]
    return files + [ROOT / "tb" / "tsa_tb.sv"]


def digest(command, files):
    hasher = hashlib.sha256(" ".join(map(str, command)).encode())
    for path in files:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def run_logged(command, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as handle:
        handle.write("# " + " ".join(map(str, command)) + "\n")
        handle.flush()
        try:
            result = subprocess.run(list(map(str, command)), cwd=cwd, env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError as error:
            handle.write(f"{error}\n")
            return 127
        except subprocess.TimeoutExpired:
            handle.write(f"wall-clock time-out after {timeout} s\n")
            return 124
    return result.returncode


def tail(path, lines=15):
    try:
        return "\n".join(Path(path).read_text(errors="replace").splitlines()[-lines:])
    except OSError:
        return ""


# ---------------------------------------------------------------- build

def synthesize(variant, span, sram_phase, sources):
    out = BUILD / "netlist"
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"tsa_top_{variant}.v"

    # Synthesis as in flow/synth.sh. The I/O cell primitives are declared
    # only in the simulation library, which is read as black boxes.
    files = [YOSYS_ECP5 / "cells_bb.v"] + list(sources)
    script = (f"read_verilog -lib +/ecp5/cells_sim.v; "
              f"read_slang --empty-blackboxes {' '.join(map(str, files))} --top tsa_top "
              f"-G VARIANT={'1' if variant == 'B' else '0'} -G CLEAR_SPAN_LOG2={span} "
              f"-G SRAM_PHASE={sram_phase}; "
              f"synth_ecp5 -nowidelut -top tsa_top; write_verilog -noattr {netlist}")
    stamp = out / f"tsa_top_{variant}.stamp"
    key = digest([script], files)
    if netlist.exists() and stamp.exists() and stamp.read_text() == key:
        return netlist

    env = dict(os.environ, TMPDIR="/tmp")
    log = out / f"synth_{variant}.log"
    print(f"synthesizing variant {variant} for the netlist run", flush=True)
    start = time.time()
    if run_logged(["yosys", "-q", "-l", out / f"yosys_{variant}.log", "-p", script], log, env=env) != 0:
        print(tail(log))
        raise RuntimeError(f"yosys failed, see {log}")
    stamp.write_text(key)
    print(f"synthesized in {time.time() - start:.0f} s", flush=True)
    return netlist


def build(variant, span, coverage=False, netlist=None, filelist=None, defines=()):
    name = f"obj_{variant}"
    if span != 12:
        name += f"_s{span}"
    if coverage:
        name += "_cov"
    if netlist:
        name += "_netlist"
    if defines or filelist:
        name += "_" + hashlib.sha256(f"{' '.join(defines)} {filelist}".encode()).hexdigest()[:8]
    obj = BUILD / name
    obj.mkdir(parents=True, exist_ok=True)

    if netlist:
        pad = ROOT / "tb" / "models" / "trellis_io.sv"
        block_ram = ROOT / "tb" / "models" / "dp16kd.sv"
        # Tristate drivers left for nextpnr to fold into the pads stay as
        # $_TBUF_ cells in the netlist, so a model is written beside it.
        tbuf = BUILD / "netlist" / "tbuf_model.v"
        tbuf.write_text("// generated by tb/run.py\n"
                        "module \\$_TBUF_ (input A, input E, output Y);\n"
                        "  assign Y = E ? A : 1'bz;\nendmodule\n")
        sources = [pad, block_ram, netlist, tbuf, YOSYS_ECP5 / "cells_sim.v"] + model_sources(True)
        defines = list(defines) + ["+define+TSA_NETLIST"]
        if not any(item.startswith("+define+TSA_SWAP_TAG=") for item in defines):
            defines += NETLIST_PROBES
    else:
        sources = rtl_sources(filelist) + model_sources(False)
    sources.append(USB_SOCKET)
    defines = list(defines) + ["+define+TSA_USB_SOCKET"]
    command = ["verilator", "--binary", "--timing", "-j", str(MAX_JOBS),
               "--x-assign", "unique", "--x-initial", "unique",
               "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tsa_tb",
               f"-GVARIANT={1 if variant == 'B' else 0}", f"-GCLEAR_SPAN_LOG2={span}",
               "--Mdir", obj, "-o", "tsa_tb"] + list(defines)
    if coverage:
        command += ["--coverage-line"]
    if netlist:
        command += [f"-I{YOSYS_ECP5}", "-Wno-MODDUP"] + NETLIST_SPLIT
    for flag in NETLIST_MAKEFLAGS if netlist else RTL_MAKEFLAGS:
        command += ["-MAKEFLAGS", flag]
    command += sources

    binary = obj / "tsa_tb"
    stamp = obj / "build.stamp"
    key = digest(command, sources)
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        return binary
    print(f"building {obj.relative_to(ROOT)}", flush=True)
    start = time.time()
    log = obj / "build.log"
    if run_logged(command, log) != 0 or not binary.exists():
        print(tail(log, 25))
        raise RuntimeError(f"verilator build failed, see {log}")
    stamp.write_text(key)
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return binary


# ---------------------------------------------------------------- cases

def case_settings(case_dir):
    path = case_dir / "case.json"
    if not path.exists():
        return {}
    text = "".join(line for line in path.read_text().splitlines(True) if not line.startswith("#"))
    return json.loads(text)


def case_variant(settings, default):
    value = settings.get("variant", default)
    return {"0": "A", "1": "B", 0: "A", 1: "B"}.get(value, str(value).upper())


def last_time_ns(case_dir):
    latest = 0
    names = ["host.txt", "events.txt"] + [f"port{p}.txt" for p in range(8)]
    for name in names:
        path = case_dir / name
        if not path.exists():
            continue
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 3)
                if len(fields) < 2 or fields[0].startswith("#"):
                    continue
                at = float(fields[0])
                if fields[1] in ("STALL", "reset", "clockstop"):
                    at += float(fields[-1])
                latest = max(latest, at)
    return int(latest)


def simulator_plusargs(name, case_dir, run_dir, args, settings):
    span = settings.get("clear_span_log2", args.clear_span)
    drain_ns = int(settings.get("drain_ns", args.drain_ns))
    timeout_ns = args.timeout_ns or last_time_ns(case_dir) + drain_ns
    init_timeout_ns = int((4 << (span + 1)) * CORE_PERIOD_NS) + 2_000_000
    seed = int(hashlib.sha256(name.encode()).hexdigest()[:6], 16)
    plusargs = [f"+case_dir={case_dir}", f"+run_dir={run_dir}",
                f"+timeout_ns={timeout_ns}", f"+init_timeout_ns={init_timeout_ns}",
                f"+sram_seed={seed}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    if settings.get("tb_check_unwritten", True):
        plusargs.append("+sram_check_unwritten")
    if args.coverage:
        plusargs.append(f"+verilator+coverage+file+{run_dir / 'coverage.dat'}")
    return plusargs + settings.get("tb_plusargs", []) + args.plusarg


def run_case(name, case_dir, binary, run_dir, args, settings, variant):
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    if "program" in settings:
        return run_program_case(name, case_dir, binary, run_dir, args, settings, variant)

    plusargs = simulator_plusargs(name, case_dir, run_dir, args, settings)

    start = time.time()
    log = run_dir / "sim.log"
    code = run_logged([binary] + plusargs, log, timeout=args.wall_timeout)
    elapsed = time.time() - start
    text = log.read_text(errors="replace")
    if code != 0 or "tb: PASS" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or "time-out" in line]
        reason = errors[0] if errors else f"simulator exit {code}"
        return False, f"testbench: {reason.strip()}", elapsed

    check_log = run_dir / "check.log"
    code = run_logged([sys.executable, "-m", args.checker, case_dir, run_dir, "--variant", variant], check_log)
    if code != 0:
        lines = tail(check_log, 3).splitlines()
        return False, f"{args.checker} exit {code}: {lines[-1] if lines else ''}", elapsed
    return True, f"{args.checker} passed{device_rate(text, elapsed)}", elapsed


# ---------------------------------------------------------------- host program cases

def program_settings(settings):
    """Link settings and the program runs of a case, one run or a list."""
    program = settings["program"]
    runs = program.get("runs", [program])
    for run in runs:
        if not isinstance(run.get("args"), list) or "exit" not in run:
            raise ValueError("each program run needs 'args' (a list) and 'exit'")
    return program, runs


def wait_for(path, process, seconds):
    deadline = time.time() + seconds
    while time.time() < deadline:
        if path.exists():
            return True
        if process.poll() is not None:
            return False
        time.sleep(0.05)
    return False


def run_program_case(name, case_dir, binary, run_dir, args, settings, variant):
    """Run the simulation with the host program on its USB link, then check
    the program's exit statuses, output and files."""
    program, runs = program_settings(settings)
    link = Path(tempfile.mkdtemp(prefix="tsa_link_")) / "usb.sock"
    plusargs = simulator_plusargs(name, case_dir, run_dir, args, settings)
    plusargs += [f"+usb_socket={link}", f"+program_open_ns={int(program.get('open_ns', 0))}",
                 f"+program_runs={len(runs)}"]
    if "close_ns" in program:
        plusargs.append(f"+program_close_ns={int(program['close_ns'])}")

    start = time.time()
    log = run_dir / "sim.log"
    statuses = []
    with open(log, "w") as handle:
        handle.write("# " + " ".join(map(str, [binary] + plusargs)) + "\n")
        handle.flush()
        simulator = subprocess.Popen(list(map(str, [binary] + plusargs)), cwd=ROOT, stdout=handle,
                                     stderr=subprocess.STDOUT)
        try:
            if not wait_for(link, simulator, 120):
                statuses = None
            for index, run in enumerate(runs if statuses is not None else []):
                folder = run_dir / (f"program{index}" if len(runs) > 1 else "program")
                words = {"out": folder / "out", "case": case_dir, "run": run_dir, "variant": "AB".index(variant)}
                tool = ROOT / run["tool"] if "tool" in run else args.host_program
                command = [sys.executable, tool, "--sim", link] + [str(item).format(**words) for item in run["args"]]
                folder.mkdir(parents=True)
                left = max(1, args.wall_timeout - (time.time() - start))
                statuses.append(run_logged(command, folder / "program.log", timeout=left))
            simulator.wait(timeout=max(1, args.wall_timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            handle.write(f"wall-clock time-out after {args.wall_timeout} s\n")
        finally:
            if simulator.poll() is None:
                simulator.kill()
                simulator.wait()
            shutil.rmtree(link.parent, ignore_errors=True)
    elapsed = time.time() - start

    text = log.read_text(errors="replace")
    if statuses is None:
        return False, "testbench: socket never opened", elapsed
    problems = []
    if simulator.returncode != 0 or "tb: PASS" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or "time-out" in line]
        reason = errors[0] if errors else f"simulator exit {simulator.returncode}"
        problems.append(f"testbench: {reason.strip()}")

    for index, (run, status) in enumerate(zip(runs, statuses)):
        folder = run_dir / (f"program{index}" if len(runs) > 1 else "program")
        label = f"program run {index}" if len(runs) > 1 else "program"
        output = (folder / "program.log").read_text(errors="replace")
        if status != run["exit"]:
            last = [line for line in output.splitlines() if line.startswith("tsa:")]
            problems.append(f"{label} exit {status}, expected {run['exit']}"
                            + (f" ({last[0]})" if last else ""))
        for pattern in run.get("output", []):
            pattern = pattern.format(variant="AB".index(variant))
            if not re.search(pattern, output, re.MULTILINE):
                problems.append(f"{label} output lacks /{pattern}/")
        if run.get("files"):
            problems += compare_files(run_dir, folder, index)
        for rule in run.get("rows", []):
            problems += check_rows(folder / "out", rule, label)
    if "period_after_reset_ns" in program:
        problems += check_period(run_dir, program["period_after_reset_ns"])
    if program.get("model_check"):
        problems += model_check(case_dir, run_dir, args, variant)
    if problems:
        return False, "; ".join(problems[:3]), elapsed
    return True, f"program passed{device_rate(text, elapsed)}", elapsed


RECORD_LENGTHS = {0xA1: 7, 0xA2: 3, 0xB0: 8, 0xB1: 16, 0xB2: 164, 0xBF: 6}


def record_end(data, offset):
    """End of the record that starts at `offset`, None past the data, or -1
    for an unknown type byte."""
    kind = data[offset]
    if kind in RECORD_LENGTHS:
        end = offset + RECORD_LENGTHS[kind]
    elif kind in (0xB3, 0xB4):
        if offset + 3 > len(data):
            return None
        count = data[offset + 2] if kind == 0xB3 else int.from_bytes(data[offset + 1:offset + 3], "big")
        end = offset + 3 + (9 if kind == 0xB3 else 4) * count
    else:
        return -1
    return end if end <= len(data) else None


def out_of_range(kind, data, flow_limit):
    """True for a TRACKER, KEY, BANKS or COUNTERS record at the start of
    `data` with a field out of range."""
    if kind == 0xB3:
        return data[1] >= 16 or data[2] > 64
    flow = int.from_bytes(data[1:3], "big")
    if kind == 0xB1:
        return flow >= flow_limit
    if kind == 0xB2:
        return flow >= flow_limit or data[3] >= 8 or max(data[4:164:5]) >= 16
    return kind == 0xB4 and flow != 144


def readout_records(stream):
    """Records of a received stream as the Host Program document, sections 4,
    6 and 8, has the program take them: from the first answer of ID on, the
    record taken last in an open readout dropped at an unknown type byte, a
    record of an open readout with a field out of range dropped, with the
    EPOCH_BEGIN taken right before it, and in both cases the bytes up to the
    next answer of ID skipped. Records outside an open readout are skipped.
    Every record but the answers is placed by its readout byte offset, which
    leaves out the answers and the answer of ID that ends each realignment."""
    from model.reference import EpochBegin, EpochEnd, ReadData, StreamError, WriteAck, decode_stream
    from tools.tsa_readout import align
    data = stream[align(stream):]
    records = []
    offset = readout = 0
    last_readout = begin_last = False
    flow_limit = None
    while offset < len(data):
        end = record_end(data, offset)
        if end is None:
            break

        # framing error or field out of range
        refused = end >= 0 and flow_limit is not None and data[offset] in (0xB1, 0xB2, 0xB3, 0xB4) \
            and out_of_range(data[offset], data[offset:end], flow_limit)
        if end < 0 or refused:
            dropped = None
            if end < 0 and last_readout and flow_limit is not None or refused and begin_last:
                dropped = records.pop()[1]
            if isinstance(dropped, EpochBegin):
                flow_limit = None
            last_readout = begin_last = False
            skip_from = offset if end < 0 else end
            try:
                skip = align(data[skip_from:])
            except Exception:
                break
            readout += skip_from - offset + skip - 7
            offset = skip_from + skip
            continue

        # whole record
        try:
            record = decode_stream(data[offset:end])[0][1]
        except StreamError:
            record = None
        last_readout = not isinstance(record, (ReadData, WriteAck))
        if last_readout:
            if isinstance(record, EpochBegin):
                flow_limit = record.flow_limit
            if record is not None and flow_limit is not None:
                records.append((readout, record))
                begin_last = isinstance(record, EpochBegin)
            if isinstance(record, EpochEnd):
                flow_limit = None
            readout += end - offset
        offset = end
    return records


def kept_order(readout):
    """A readout in the order of the Host Program document, section 6, with
    records possibly left out."""
    from model.reference import INCOMPLETE
    keys = list(readout.keys)
    groups = list(readout.trackers)
    limit = readout.flow_limit
    return (not readout.errors
            and keys == sorted(set(keys)) and all(flow < limit for flow in keys)
            and readout.banks_order == sorted(set(readout.banks_order))
            and all(flow < limit and hop < 8 for flow, hop in readout.banks_order)
            and groups == sorted(set(groups)) and all(group < 16 for group in groups)
            and all(len(entries) <= 64 for entries in readout.trackers.values())
            and (readout.counters is None or len(readout.counters) == 144)
            and readout.flags is not None and readout.flags & ~INCOMPLETE == 0)


def model_epochs(stream):
    """Epoch views with a file set: whole readouts, and readouts flagged
    incomplete that keep the order."""
    from model.reference import INCOMPLETE, assemble
    from tools.tsa_readout import epoch_view
    _, readouts = assemble(readout_records(stream))
    chosen = []
    for readout in readouts:
        if readout.epoch < 0 or readout.end_time is None or not kept_order(readout):
            continue
        limit = readout.flow_limit
        whole = (readout.flags == 0 and len(readout.keys) == limit and len(readout.banks) == 8 * limit
                 and len(readout.trackers) == 16 and readout.counters is not None)
        if whole or readout.flags & INCOMPLETE:
            chosen.append(epoch_view(readout, None))
    return chosen


def compare_files(run_dir, folder, index):
    """The program's file set against model.report on the bytes given to
    program run `index`."""
    sys.path.insert(0, str(ROOT))
    from model.report import write_report
    from tools.tsa_readout import CaptureError, read_text
    try:
        runs = [[]]
        for line in (run_dir / "program_rx.txt").read_text().splitlines():
            if line.startswith("# connect"):
                runs.append([])
            runs[-1].append(line)
        if index + 1 >= len(runs):
            raise CaptureError(f"program_rx.txt holds no bytes of program run {index}")
        stream, _ = read_text(run_dir / "program_rx.txt", runs[index + 1])
        expected = folder / "model"
        write_report(expected, model_epochs(stream))
    except (CaptureError, OSError) as error:
        return [f"model files not written: {error}"]
    actual = folder / "out"
    wanted = sorted(path.relative_to(expected) for path in expected.rglob("*") if path.is_file())
    found = sorted(path.relative_to(actual) for path in actual.rglob("*")
                   if path.is_file() and path.name != "summary.txt") if actual.is_dir() else []
    problems = []
    if not wanted:
        problems.append("the model found no epoch readout in the program's stream")
    if [str(path) for path in found] != [str(path) for path in wanted]:
        extra = sorted(set(map(str, found)) - set(map(str, wanted)))
        missing = sorted(set(map(str, wanted)) - set(map(str, found)))
        problems.append(f"program files differ from the model's: missing {missing[:3]}, extra {extra[:3]}")
    for path in wanted:
        if (actual / path).is_file() and path.name == "epochs.csv":
            problems += compare_epochs(actual / path, expected / path)
        elif (actual / path).is_file():
            mine = (actual / path).read_text().split("\n")
            model = (expected / path).read_text().split("\n")
            if mine != model:
                line = 1
                while line <= min(len(mine), len(model)) and mine[line - 1] == model[line - 1]:
                    line += 1
                problems.append(f"{path} differs from the model at line {line}")
    return problems


def check_rows(out, rule, label):
    """A case can require a number of rows of a program file with given
    column values, which checks the report without the model's help."""
    path = out / rule["file"]
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        return [f"{label}: {rule['file']} not read ({error})"]
    missing = [column for column in rule["where"] if rows and column not in rows[0]]
    if missing:
        return [f"{label}: {rule['file']} has no column {missing[0]}"]
    count = sum(all(row[column] == str(value) for column, value in rule["where"].items()) for row in rows)
    where = " ".join(f"{column}={value}" for column, value in rule["where"].items())
    with open(out.parent / "rows.txt", "a") as note:
        note.write(f"{rule['file']}: {count} rows with {where}, {rule['count']} expected\n")
    if count != rule["count"]:
        return [f"{label}: {rule['file']} has {count} rows with {where}, expected {rule['count']}"]
    return []


def program_script(case_dir, run_dir):
    """host.txt of the case with the program's commands in place of its END,
    each at the time its first byte was written, and END when the last
    program left the link."""
    lines = [line for line in (case_dir / "host.txt").read_text().splitlines()
             if line.strip() and not line.startswith("#") and line.split()[1] != "END"]
    written, end = [], None
    for line in (run_dir / "program_link.txt").read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        end = int(fields[0])
        if fields[1] == "W":
            written += [(int(fields[0]), int(value, 16)) for value in fields[2:]]
    if end is None:
        raise ValueError("program_link.txt holds no link event")
    index = 0
    while index < len(written):
        at, kind = written[index]
        if kind == 0x55:
            index += 1
            continue
        size = {0x52: 3, 0x57: 7}.get(kind)
        if size is None or index + size > len(written):
            raise ValueError(f"program byte 0x{kind:02X} at {at} ns starts no whole command")
        body = bytes(value for _, value in written[index:index + size])
        addr = int.from_bytes(body[1:3], "big")
        if kind == 0x57:
            lines.append(f"{at} W 0x{addr:04X} 0x{int.from_bytes(body[3:7], 'big'):08X}")
        else:
            lines.append(f"{at} R 0x{addr:04X}")
        index += size
    lines.append(f"{end} END")
    lines.sort(key=lambda line: float(line.split()[0]))
    return "# written by tb/run.py from the case script and the program's commands\n" + "\n".join(lines) + "\n"


def model_check(case_dir, run_dir, args, variant):
    """The device stream of the whole run against the reference model, with
    the program's commands taken as the script."""
    derived = run_dir / "model_case"
    derived.mkdir()
    for path in case_dir.iterdir():
        if path.name != "host.txt":
            (derived / path.name).symlink_to(path)
    try:
        (derived / "host.txt").write_text(program_script(case_dir, run_dir))
    except (OSError, ValueError) as error:
        return [f"model check not run: {error}"]
    log = run_dir / "check.log"
    if run_logged([sys.executable, "-m", args.checker, derived, run_dir, "--variant", variant], log) != 0:
        lines = log.read_text(errors="replace").splitlines()
        failures = [line for line in lines if line.startswith("FAIL")]
        return [f"{args.checker} {lines[-1] if lines else 'gave no output'}"
                + (f", first {failures[0]}" if failures else "")]
    return []


def compare_epochs(written, expected):
    """epochs.csv with the device times, which only the program knows, left
    out of the comparison and required in order."""
    rows = [list(csv.DictReader(open(path))) for path in (written, expected)]
    times = [(row.pop("begin_ns"), row.pop("end_ns")) for row in rows[0]]
    for row in rows[1]:
        row.pop("begin_ns")
        row.pop("end_ns")
    problems = []
    if rows[0] != rows[1]:
        problems.append(f"{written.parent.name}/epochs.csv differs from the model: {rows[0]} against {rows[1]}")
    if not all(begin.isdigit() and end.isdigit() and int(begin) <= int(end) for begin, end in times):
        problems.append(f"{written.parent.name}/epochs.csv: begin_ns and end_ns not given in order")
    return problems


def check_period(run_dir, period_ns):
    """The epochs after the last core reset, from init_done on, last one
    configured period each."""
    init, swaps = [], []
    for line in (run_dir / "events_out.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[1] == "init_done":
            init.append(int(fields[0]))
        elif len(fields) >= 3 and fields[1] == "swap":
            swaps.append(int(fields[0]))
    if len(init) < 2:
        return [f"{len(init)} init_done events, a core reset expected"]
    after = [init[-1]] + [swap for swap in swaps if swap > init[-1]]
    gaps = [later - earlier for earlier, later in zip(after, after[1:])]
    if len(gaps) < 2 or any(abs(gap - period_ns) > 20 for gap in gaps):
        return [f"init_done and swaps after the core reset at {after[:4]} ns are not {period_ns} ns apart"]
    return []


def device_rate(text, elapsed):
    start = re.search(r"t0 set at (\d+) ns", text)
    end = re.search(r"tb: PASS at (\d+) ns after t0", text)
    if not start or not end or elapsed <= 0.0:
        return ""
    device_us = (int(start.group(1)) + int(end.group(1))) / 1000.0
    return f", {device_us:.0f} device-us at {device_us / elapsed:.1f} us/s"


# ---------------------------------------------------------------- coverage

def merge_coverage(runs, design):
    out = BUILD / "coverage"
    out.mkdir(parents=True, exist_ok=True)
    files = [run / "coverage.dat" for run in runs if (run / "coverage.dat").exists()]
    if not files:
        print("coverage: no coverage data written")
        return False
    merged = out / "merged.dat"
    info = out / "merged.info"
    log = out / "merge.log"
    if run_logged(["verilator_coverage", "--write", merged, "--write-info", info] + files, log) != 0:
        print(tail(log))
        return False
    run_logged(["verilator_coverage", "--annotate", out / "annotated", merged], out / "annotate.log")

    found = hit = 0
    current = None
    per_file = {}
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = Path(line[3:]).resolve()
        elif line.startswith("DA:") and current is not None:
            count = int(line[3:].split(",")[1])
            if current in design:
                entry = per_file.setdefault(current, [0, 0])
                entry[0] += 1
                entry[1] += count > 0
    for path, (lines, covered) in sorted(per_file.items()):
        found += lines
        hit += covered
    with open(out / "rtl_lines.txt", "w") as handle:
        handle.write("# generated by tb/run.py --coverage, line coverage of the design per file\n")
        for path, (lines, covered) in sorted(per_file.items()):
            handle.write(f"{path} {covered}/{lines}\n")
    if found == 0:
        print("coverage: no design lines in the coverage data")
        return False
    print(f"coverage: design line coverage {100.0 * hit / found:.1f}% ({hit}/{found}), "
          f"see {out.relative_to(ROOT)}")
    return True


# ---------------------------------------------------------------- Icarus

def run_icarus(args, variant):
    case_dir = (args.cases_dir / args.icarus_case).resolve()
    if not case_dir.is_dir():
        raise RuntimeError(f"case folder {case_dir} not found")
    out = BUILD / "icarus"
    out.mkdir(parents=True, exist_ok=True)
    vvp = out / f"tsa_tb_{variant}.vvp"
    models = model_sources(False)
    sources = [models[0]] + rtl_sources(args.filelist) + models[1:] + [ROOT / "tb" / "icarus" / "tsa_tb_x.sv"]
    command = ["iverilog", "-g2012", "-o", vvp, "-s", "tsa_tb_x",
               f"-Ptsa_tb_x.VARIANT={1 if variant == 'B' else 0}",
               f"-Ptsa_tb_x.CLEAR_SPAN_LOG2={args.icarus_span}"]
    command += [f"-D{item}" for item in args.define] + ["-DTSA_NO_FORCE"]
    if not any(item.startswith("TSA_SRAM_PHASE=") for item in args.define):
        command.append(f"-DTSA_SRAM_PHASE={args.sram_phase}")
    command += sources
    log = out / f"build_{variant}.log"
    if run_logged(command, log) != 0:
        print(tail(log))
        return False, "iverilog build failed"
    run_dir = out / f"run_{variant}"
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    plusargs = [f"+case_dir={case_dir}", f"+run_dir={run_dir}", f"+stop_ns={args.icarus_stop_ns}",
                f"+init_timeout_ns={int((4 << (args.icarus_span + 1)) * CORE_PERIOD_NS) + 2_000_000}"]
    start = time.time()
    log = run_dir / "sim.log"
    code = run_logged(["vvp", "-n", vvp] + plusargs + args.plusarg, log, timeout=args.wall_timeout)
    text = log.read_text(errors="replace")
    elapsed = time.time() - start
    if code != 0 or "tb: PASS" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or "time-out" in line]
        return False, (errors[0].strip() if errors else f"vvp exit {code}") + f" ({elapsed:.0f} s)"
    return True, f"no unknown control output ({elapsed:.0f} s)"


# ---------------------------------------------------------------- serve

# Program runs and connection wait of a served simulation. The link waits
# for the next program run as long as the person at the terminal, and no
# simulated time passes meanwhile.
SERVE_RUNS = 1_000_000
SERVE_WAIT_S = 7 * 24 * 3600


def serve(args, defines):
    """Simulate one case with the USB link on a socket and serve program runs
    one after another until the simulated time ends or Ctrl-C."""
    name = args.serve
    case_dir = (args.cases_dir / name).resolve()
    if not case_dir.is_dir():
        print(f"serve: case folder {case_dir} not found", file=sys.stderr)
        return 1
    if args.variant == "both":
        print("serve: give --variant A or B", file=sys.stderr)
        return 1
    settings = case_settings(case_dir)
    variant = case_variant(settings, args.variant)
    span = settings.get("clear_span_log2", args.clear_span)

    # socket path
    if args.socket:
        link = Path(args.socket).resolve()
        if link.exists() and not link.is_socket():
            print(f"serve: {link} exists and is not a socket", file=sys.stderr)
            return 1
        link.parent.mkdir(parents=True, exist_ok=True)
    else:
        link = Path(tempfile.mkdtemp(prefix="tsa_serve_")) / "usb.sock"
    if link.exists():
        link.unlink()

    try:
        binary = build(variant, span, False, None, args.filelist, defines)
    except (RuntimeError, OSError) as error:
        print(f"serve: build of variant {variant} failed: {error}", file=sys.stderr)
        return 1

    # The run stops cleanly at stop_ns, the end of the case's traffic and
    # drain, and the time-out lies past it.
    run_dir = BUILD / "serve" / name
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    end_ns = args.timeout_ns or last_time_ns(case_dir) + int(settings.get("drain_ns", args.drain_ns))
    limits = argparse.Namespace(**dict(vars(args), timeout_ns=end_ns + 2_000_000))
    script_end = [line.split()[0] for line in (case_dir / "host.txt").read_text().splitlines()
                  if line.strip() and not line.startswith("#") and line.split()[1] == "END"]
    open_ns = int(settings.get("program", {}).get("open_ns", float(script_end[0]) if script_end else 0))
    plusargs = simulator_plusargs(name, case_dir, run_dir, limits, settings)
    plusargs += [f"+stop_ns={end_ns}", f"+usb_socket={link}", f"+program_open_ns={open_ns}",
                 f"+program_runs={SERVE_RUNS}", f"+program_wait_s={SERVE_WAIT_S}"]

    # A shell that starts the runner in the background ignores SIGINT, so
    # both signals are taken here to stop the simulation and remove the socket.
    def stop(number, frame):
        raise KeyboardInterrupt
    signal.signal(signal.SIGINT, stop)
    signal.signal(signal.SIGTERM, stop)

    log = run_dir / "sim.log"
    events = run_dir / "program_link.txt"
    runs = seen = checked = 0

    def report_events():
        nonlocal runs, seen, checked
        lines = events.read_text(errors="replace").splitlines() if events.exists() else []
        for line in lines[seen:]:
            fields = line.split(None, 1)
            if line.startswith("#") or len(fields) < 2 or fields[1].startswith("W"):
                continue
            runs += fields[1] == "connect"
            print(f"  {int(fields[0]) / 1000:10.1f} us  program run {runs} {fields[1]}", flush=True)
        seen = len(lines)

        # testbench errors as they come
        lines = log.read_text(errors="replace").splitlines()
        for line in lines[checked:]:
            if "ERROR" in line:
                print(f"  testbench: {line.strip()}", flush=True)
        checked = len(lines)

    with open(log, "w") as handle:
        handle.write("# " + " ".join(map(str, [binary] + plusargs)) + "\n")
        handle.flush()
        # The simulator's output is line-buffered, so its errors show while it
        # serves and survive the stop. It runs in a session of its own, so
        # Ctrl-C reaches the runner alone and the socket is removed.
        line_buffered = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
        simulator = subprocess.Popen(line_buffered + list(map(str, [binary] + plusargs)), cwd=ROOT,
                                     stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            if not wait_for(link, simulator, 120):
                print(tail(log), file=sys.stderr)
                print(f"serve: the testbench never opened {link}, see {log}", file=sys.stderr)
                return 1
            print(f"serving {name}, variant {variant}, until {end_ns / 1000:.0f} us after t0", flush=True)
            print(f"socket {link}", flush=True)
            print(f"try: host/tsa.py --sim {link} info", flush=True)

            # link events as they come
            while simulator.poll() is None:
                time.sleep(0.5)
                report_events()
            report_events()
        except KeyboardInterrupt:
            report_events()
            print("serve: stopped", flush=True)
            return 0
        finally:
            if simulator.poll() is None:
                simulator.terminate()
                try:
                    simulator.wait(timeout=10)
                except subprocess.TimeoutExpired:
                    simulator.kill()
                    simulator.wait()
            if link.exists():
                link.unlink()
            if not args.socket:
                shutil.rmtree(link.parent, ignore_errors=True)

    text = log.read_text(errors="replace")
    if simulator.returncode != 0 or "tb: PASS" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or "time-out" in line]
        print("\n".join(errors[:5]) or tail(log), file=sys.stderr)
        print(f"serve: the testbench failed (exit {simulator.returncode}), see {log}", file=sys.stderr)
        return 1
    print(f"simulated time ended after {runs} program runs, see {run_dir.relative_to(ROOT)}")
    return 0


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Top-level testbench runner")
    parser.add_argument("cases", nargs="*", help="case names under the cases folder (default: CI list)")
    parser.add_argument("--variant", default="A", choices=["A", "B", "both"])
    parser.add_argument("--clear-span", type=int, default=12)
    parser.add_argument("--sram-phase", type=int, default=38, help="SRAM_PHASE of tsa_top")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--netlist", action="store_true", help="run the smoke case on the yosys netlist")
    parser.add_argument("--icarus", action="store_true", help="four-state run under Icarus Verilog")
    parser.add_argument("--icarus-case", default="smoke_short")
    parser.add_argument("--icarus-span", type=int, default=10)
    parser.add_argument("--icarus-stop-ns", type=int, default=20000)
    parser.add_argument("--cases-dir", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--filelist", help="RTL file list instead of rtl/")
    parser.add_argument("--timeout-ns", type=int, default=0)
    parser.add_argument("--drain-ns", type=int, default=5_000_000)
    parser.add_argument("--wall-timeout", type=int, default=3600)
    parser.add_argument("--misses", type=Path, default=None,
                        help="file of known failing runs, reported as listed misses")
    parser.add_argument("--jobs", type=int, default=1, help="cases simulated at once")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--checker", default="model.check", help=argparse.SUPPRESS)
    parser.add_argument("--host-program", type=Path, default=ROOT / "host" / "tsa.py",
                        help="host program of the program cases (default host/tsa.py)")
    parser.add_argument("--serve", metavar="CASE",
                        help="simulate CASE and serve host program runs on a socket until its time ends")
    parser.add_argument("--socket", metavar="PATH", help="socket path of --serve (default: a new temporary one)")
    args = parser.parse_args()

    passed = failed = 0
    BUILD.mkdir(parents=True, exist_ok=True)

    if args.icarus:
        for variant in (["A", "B"] if args.variant == "both" else [args.variant]):
            try:
                ok, reason = run_icarus(args, variant)
            except (RuntimeError, OSError) as error:
                ok, reason = False, str(error)
            print(f"{'PASS' if ok else 'FAIL'}  icarus_{args.icarus_case}  {variant}  {reason}", flush=True)
            passed += ok
            failed += not ok
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 else 1

    names = args.cases or (["smoke_short"] if args.netlist else CI_CASES)
    defines = [f"+define+{item}" for item in args.define]
    if not any(item.startswith("TSA_SRAM_PHASE=") for item in args.define):
        defines.append(f"+define+TSA_SRAM_PHASE={args.sram_phase}")
    if args.serve:
        if args.cases or args.netlist or args.coverage:
            parser.error("--serve takes no case list, --netlist or --coverage")
        return serve(args, defines)
    if args.socket:
        parser.error("--socket needs --serve")

    # cases and their variants
    jobs = []
    for name in names:
        case_dir = (args.cases_dir / name).resolve()
        try:
            if not case_dir.is_dir():
                raise RuntimeError(f"case folder {case_dir} not found")
            settings = case_settings(case_dir)
        except (RuntimeError, OSError, ValueError) as error:
            print(f"FAIL  {name}  {error}", flush=True)
            failed += 1
            continue
        variants = ["A", "B"] if args.variant == "both" else [case_variant(settings, args.variant)]
        for variant in variants:
            folder = name + (f"_{variant}" if args.variant == "both" or args.netlist else "")
            folder += "_netlist" if args.netlist else ""
            jobs.append((name, case_dir, settings, variant, BUILD / "run" / folder))

    # one build per variant and clear span
    binaries = {}
    for name, case_dir, settings, variant, run_dir in jobs:
        key = (variant, settings.get("clear_span_log2", args.clear_span))
        if key in binaries:
            continue
        try:
            netlist = synthesize(variant, key[1], args.sram_phase, rtl_sources(args.filelist)) if args.netlist else None
            binaries[key] = build(variant, key[1], args.coverage, netlist, args.filelist, defines)
        except (RuntimeError, OSError) as error:
            print(f"build of variant {variant} failed: {error}", flush=True)
            binaries[key] = None

    def run_job(job):
        name, case_dir, settings, variant, run_dir = job
        binary = binaries[(variant, settings.get("clear_span_log2", args.clear_span))]
        if binary is None:
            return False, "not built", 0.0
        try:
            return run_case(name, case_dir, binary, run_dir, args, settings, variant)
        except (RuntimeError, OSError, ValueError) as error:
            return False, str(error), 0.0

    misses = read_misses(args.misses)
    listed = []
    runs = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = [pool.submit(run_job, job) for job in jobs]
        for job, result in zip(jobs, results):
            ok, reason, elapsed = result.result()
            runs.append(job[4])
            miss = misses.get((job[0], job[3]))
            if miss is not None and not ok:
                print(f"MISS  {job[0]}  {job[3]}  {elapsed:.1f} s  {reason} (listed: {miss})", flush=True)
                listed.append(job)
                continue
            if miss is not None:
                reason += " but it is listed as a miss; take it off the list"
                ok = False
            print(f"{'PASS' if ok else 'FAIL'}  {job[0]}  {job[3]}  {elapsed:.1f} s  {reason}", flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    if listed:
        print(f"{len(listed)} listed misses, see {args.misses}")

    design = {Path(path).resolve() for path in rtl_sources(args.filelist)} if args.coverage else set()
    if args.coverage and not merge_coverage(runs, design):
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def read_misses(path):
    """Known failing runs, one `<case> <variant> <reason>` per line."""
    misses = {}
    if path is None:
        return misses
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[1] not in ("A", "B"):
                raise SystemExit(f"{path}:{number}: expected '<case> <variant> <reason>'")
            misses[(fields[0], fields[1])] = fields[2].strip()
    return misses


if __name__ == "__main__":
    sys.exit(main())
