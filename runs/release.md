# Release Runs

## 1 Release 1.1

Release 1.1 is commit 7b5f956 on main. It adds the parsing of frames with up to two VLAN tags, the MDIO master with an idle period after each frame, a released frame after a core reset and whole mdc high phases, and the receive MAC that joins at a frame starting in its first cycle after a release. Every result of the release was made by `make full` from a clean clone of 7b5f956, with an empty home folder, the system PATH and the default place and route time limit of 3,600 s:

    git clone <repository> tsa && cd tsa
    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty> TMPDIR=/tmp make full

rumur was installed from Debian before the run, because `make model` needs it and `.ci/run` does not install it. The run started at 01:40 UTC and ended at 03:49 UTC, 2 h 9 min, with no other job on the machine. The steps are listed in the next table in the order in which they ended.

| Step | What | Result | Seconds |
|---|---|---|---|
| synth | synthesis of both variants | pass | 161 |
| gen | full-length cases written by the model | pass | 17 |
| pnr_b_s1 | place and route, variant B seed 1, and its checks | pass | 730 |
| pnr_b_s3 | place and route, variant B seed 3, and its checks | pass | 785 |
| pnr_b_s2 | place and route, variant B seed 2, and its checks | pass | 808 |
| pnr_b_s4 | place and route, variant B seed 4, and its checks | pass | 817 |
| short | 20 short cases, both variants | pass | 978 |
| pnr_a_s2 | place and route, variant A seed 2, and its checks | fail | 1,155 |
| pnr_a_s4 | place and route, variant A seed 4, and its checks | fail | 1,178 |
| pnr_a_s3 | place and route, variant A seed 3, and its checks | fail | 1,220 |
| pnr_a_s1 | place and route, variant A seed 1, and its checks | fail | 1,490 |
| long_rate | four rate points, variant A, two tags on every frame | pass | 659 |
| long_forward | fwd_line_rate_b | pass | 635 |
| coverage_A | line coverage, variant A | pass | 149 |
| coverage_B | line coverage, variant B | pass | 168 |
| netlist | smoke_short on the synthesized netlists | pass | 1,550 |
| icarus | four-state run, both variants | pass | 332 |
| model | Murphi models with their planted bugs | pass | 197 |
| long_flows | overload_sustained, flows_4096, churn_3000, swap_full_table, both variants | pass | 7,514 |
| pnr_table | per-seed table | fail | 0 |
| placement_a | placement picture A | pass | 0 |
| placement_b | placement picture B | pass | 1 |
| pack_a | golden bitstream (A) | pass | 3 |
| pack_b | primary bitstream (B) | pass | 2 |
| multiboot | flash image | pass | 1 |
| check_flash | flash image check | pass | 17 |

The bank load step has no time of its own and passed. `make full` ended with status 1, and its verdict lists the failing steps:

    full: FAIL pnr_table: status 1, see build/full/pnr_table.txt
    full: FAIL pnr_a_s1: status 1, see build/full/pnr_a_s1.txt
    full: FAIL pnr_a_s2: status 1, see build/full/pnr_a_s2.txt
    full: FAIL pnr_a_s3: status 1, see build/full/pnr_a_s3.txt
    full: FAIL pnr_a_s4: status 1, see build/full/pnr_a_s4.txt
    full: ended 2026-12-22T03:49:32Z with status 1

As at release 1.0, each build of variant A failed one check only, the region fill, and passed the other four. The last lines of `build/full/pnr_a_s1.txt` and the failing row of its fill check are:

    ==> build/pnr/a_s1/check_crossings.txt <==   121 passed, 0 failed
    ==> build/pnr/a_s1/check_fill.txt <==        9 passed, 1 failed
    ==> build/pnr/a_s1/check_hold.txt <==        12 passed, 0 failed
    ==> build/pnr/a_s1/check_io_window.txt <==   49 passed, 0 failed
    ==> build/pnr/a_s1/check_timing.txt <==      12 passed, 0 failed
    host       TRELLIS_COMB    7045 of   9672  72.8% OVER

pnr_table fails because it reports those rows. The results are recorded in `runs/pnr/README.md` (builds), `runs/tests.md` (short, full-length, coverage, netlist and four-state runs) and `runs/units.md` (the four changed units, timed alone on release 1.0 and on release 1.1, which is not part of `make full`). The Murphi models gave the figures of release 1.0: 2,056,095 states for the message model and 10,151,716 for the pipeline model, every planted bug caught. CI (`.ci/run`) passed on a clean clone of d3761e6, whose design is that of 7b5f956, in 5 min 32 s.

## 2 Release 1.0

Release 1.0 is commit 4503d7b on main. Its design is that of commit cd96cb0, and the commits after it up to 4503d7b change only documents and run records (`git diff --stat cd96cb0 4503d7b` lists only files under `doc/`, `runs/` and `README.md`). The repository has no tags, and releases are named by commit. Every result of the release was made by `make full` from a clean clone of cd96cb0, with an empty home folder and the system PATH:

    git clone <repository> tsa && cd tsa
    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty> TMPDIR=/tmp PNR_TIME_LIMIT=5400 make full

The place and route time limit was raised from 3,600 to 5,400 s because the run shared the machine's 15 cores with the last 75 minutes of the run of section 3; the longest build took 2,638 s. The run started at 18:55 UTC and ended at 21:28 UTC, 2 h 33 min. The steps are listed in the next table in the order in which they ended, with their times under that load.

| Step | What | Result | Seconds |
|---|---|---|---|
| synth | synthesis of both variants | pass | 312 |
| gen | full-length cases written by the model | pass | 64 |
| pnr_b_s1 | place and route, variant B seed 1, and its checks | pass | 1,618 |
| pnr_b_s2 | place and route, variant B seed 2, and its checks | pass | 1,669 |
| pnr_b_s3 | place and route, variant B seed 3, and its checks | pass | 1,674 |
| pnr_b_s4 | place and route, variant B seed 4, and its checks | pass | 1,722 |
| pnr_a_s1 | place and route, variant A seed 1, and its checks | fail | 2,316 |
| pnr_a_s3 | place and route, variant A seed 3, and its checks | fail | 2,460 |
| short | 16 short cases, both variants | pass | 2,512 |
| pnr_a_s2 | place and route, variant A seed 2, and its checks | fail | 2,537 |
| pnr_a_s4 | place and route, variant A seed 4, and its checks | fail | 2,748 |
| long_rate | four rate points, variant A | pass | 1,111 |
| long_forward | fwd_line_rate_b | pass | 733 |
| coverage_A | line coverage, variant A | pass | 156 |
| coverage_B | line coverage, variant B | pass | 157 |
| netlist | smoke_short on the synthesized netlists | pass | 2,434 |
| icarus | four-state run, both variants | pass | 652 |
| model | Murphi models with their planted bugs | pass | 246 |
| long_flows | overload_sustained, flows_4096, churn_3000, swap_full_table, both variants | pass | 8,726 |
| pnr_table | per-seed table | fail | 0 |
| placement_a | placement picture A | pass | 1 |
| placement_b | placement picture B | pass | 1 |
| pack_a | golden bitstream (A) | pass | 5 |
| pack_b | primary bitstream (B) | pass | 4 |
| multiboot | flash image | pass | 2 |
| check_flash | flash image check | pass | 31 |

The bank load step has no time of its own and passed (status file 0). `make full` ended with status 1, and its verdict lists the failing steps:

    full: FAIL pnr_table: status 1, see build/full/pnr_table.txt
    full: FAIL pnr_a_s1: status 1, see build/full/pnr_a_s1.txt
    full: FAIL pnr_a_s2: status 1, see build/full/pnr_a_s2.txt
    full: FAIL pnr_a_s3: status 1, see build/full/pnr_a_s3.txt
    full: FAIL pnr_a_s4: status 1, see build/full/pnr_a_s4.txt
    full: ended 2026-12-21T21:28:05Z with status 1

Each build of variant A failed one check only, the region fill, and passed the other four:

    check_timing=12 passed, 0 failed ; check_hold=12 passed, 0 failed ; check_crossings=121 passed, 0 failed ;
    check_io_window=49 passed, 0 failed ; check_fill=9 passed, 1 failed
    host       TRELLIS_COMB    7256 of   9672  75.0% OVER

pnr_table fails because it reports those rows. The results are recorded in `runs/pnr/README.md` (builds), `runs/tests.md` (short, full-length, coverage, netlist and four-state runs) and `runs/model/README.md` (Murphi models). The flash image of the seed 1 builds passed `tools/check_flash.py` with 23 checks, the next boot addresses included. CI (`.ci/run`) passed on a clean clone of 1b7b471, whose design is that of cd96cb0, in 10 min 56 s.

## 3 Run at 8a333d7

The same command without the raised limit was run first from a clean clone of 8a333d7, whose netlists are byte-identical to those of 027678a. It started at 17:15 UTC and ended at 20:09 UTC, 2 h 54 min, and every step passed except place and route of variant A on all four seeds and of variant B seed 2, each on region fill alone, and the table that reports them. Every figure of the builds equalled the round of 027678a (`runs/pnr/README.md`, section 1.1). churn_3000 and swap_full_table of variant B ran to the end for the first time, and every full-length case passed (`runs/tests.md`, section 2.1). The out-of-context runs of the same commit then showed the tracker array and the host side short of 120 MHz (`runs/units.md`), and cd96cb0 fixed both, so the release was run again on it.

## 4 Not Run

The boot from the flash image was not tried on a device. `make ooc` is not part of `make full`; its runs are recorded in `runs/units.md`. The model unit tests, the unit testbenches, the planted faults and the hold plant are part of CI, not of `make full`.
