# Telemetry Sink Analyzer

One SystemVerilog source builds two images of a telemetry sink analyzer for the LFE5U-85F, speed grade 8, in the CABGA554 package. Variant A (`VARIANT=0`) analyzes eight RGMII ports. Variant B (`VARIANT=1`) analyzes ports 0 to 3 and is meant to forward them, stack stripped, to ports 4 to 7. For every flow and hop the analyzer keeps 14-bin log histograms of queue and link delay with their maxima in two external 1M x 36 ZBT SRAMs, keeps the 64 largest end-to-end latencies of each of 16 destination groups, and reads everything out per epoch over a USB FIFO bridge.

The design is specified in `doc/specification.rst`, its ports, registers and readout stream in `doc/interface.rst`, the clock and reset plan in `doc/clocks.rst`, the interface timing budgets in `doc/io_budget.rst`, the pin plan in `doc/pinout.rst` and the floorplan in `doc/floorplan.rst`. The main sizes and margins are derived in `doc/derivations.rst`, and `doc/design_review.rst` keeps the review table.

## 1 Running

The CI test command is:

    $ make ci

It checks the pin plan against the Trellis database, lints both variants with Verilator, runs the model's unit tests, runs the fifteen short top-level cases of both variants under Verilator against the reference model, synthesizes both variants with yosys (`read_slang`, `synth_ecp5 -nowidelut`), packs both for the device with nextpnr-ecp5, and plants the seeded faults of `tests/faults/faults.tsv`, each of which must be caught. `.ci/run` installs what this needs from Debian (make, Python with pytest, g++) and expects yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog on the PATH.

The following targets run outside CI.

| Target | What it does |
|---|---|
| `make model` | runs the two Murphi models with rumur (Debian package `rumur`) |
| `make pnr` | places and routes variant A on seed 1 with the shell floorplan |
| `make full` | every full-size result: both variants on four seeds, post-route checks, long runs, coverage, netlist and four-state runs, bitstreams and the multi-boot image |

`build/` holds every output. A stage reruns only when the content of its inputs changes (`tools/stage.py`).

## 2 Status

STATUS_TABLE

## 3 Known Issues

KNOWN_ISSUES
