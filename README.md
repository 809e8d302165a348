# Kithara-SME

Kithara-SME is the Wi-Fi sensing measurement engine of a 4x4 Wi-Fi 7 access point. For
every trigger-based sounding NDP it separates the four P-matrix streams on each of the
four receive chains, turns each stream into a 64-tap channel impulse response with a
1,024-point radix-4 inverse transform in block floating point, aligns the four chains
to a common exponent and sends the channel state to the MAC as one report. It runs at
1.35 GHz in ASAP7 as four copies of one hardened partition, `ksme_chain`, around the
top level `kithara_sme`, with 60 SRAM macros.

![kithara_sme floorplan](doc/images/kithara_sme.png)

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/` (the table
`runs/runs.csv`, the own checks in `runs/checks.csv`, the sign-off figures in
`runs/signoff.csv`, and a record of each deciding run). The layouts are those of commit
`baa49f2` (partition chain-final-3 with its views of `69985ab`, top top-route-10), where
the own checks also ran. Every figure that rests on an SRAM path or SRAM power
is an estimate, because the kit's SRAM views are typical only.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 740.7 ps at SS, 5% OCV, 22 ps setup uncertainty | partition: setup +13.5 ps, hold +8.1 ps (sign-off); top: setup +41.1 ps at SS, hold +6.4 ps at FF (sign-off) | chain-final-3, top-route-10 |
| NDP latency, last tone to report header | at most 6,144 cycles | 2,790 cycles | bench `workload` |
| NDP period at the shortest gap | at most 22,528 cycles | 18,108 cycles (gap 1,728) | bench `workload`, `gap` |
| Partition size | about 65,000 cells (`ENGINES` = 2) | 40,521 synthesized, 47,179 placed | chain-final-3 |
| Top's own logic | about 32,000 cells | 42,501 synthesized, 59,275 before fill | top-route-10 |
| Partition utilization | 63% | 68.4% of the flow's core (own check), 77.7% by sign-off's count | chain-final-3 |
| Clock insertion delay, SS and FF | 650 ps | 412.4 ps and 281.8 ps (flat, own check) | top-route-10 |
| Clock skew, SS and FF | 120 ps | 48.5 ps and 50.4 ps (flat, own check) | top-route-10 |
| Tap-to-tap spread, SS and FF | 25 ps | 1.0 ps and 1.1 ps | top-route-10 |
| Hold buffers | under 7% of cell area | partition 3.63%, top 5.90% | own checks |
| SLVT cells | at most 28% | partition 10.63%, top 11.36% | own checks |
| Plain channels | at most 12 um | 10.044 um | own checks |
| Flat timing across both levels, extracted | no negative slack | setup +9.9 ps at SS, hold +19.9 ps at SS and +2.2 ps at FF (`func`); `shift` setup +2,432.6 ps | own checks, top-route-10 |
| Scan chains | every chain shifts, about 1,000 flops at most | partition 16 of 16 (longest 507); top 78 of 78 (longest 949) | own checks |
| Static IR drop, partition | 1.0% | 0.52% (estimate) | chain-final-3 |
| Static IR drop, top | 2.0% | 3.43% on VDD and 2.85% on VSS (estimate), over the limit; the spine alone under 0.9% | top-route-10 |
| Partition routing | no router violation | 0 violations, 0 overflow | chain-final-3 |
| Top routing | no router violation | 0 violations, 0 overflow | top-route-10 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | chain-final-3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks passed, ir failed (listed in `signoff/pending`); DRC clean on the 267 of 1,332 windows drawn | top-route-10 |
| Bench coverage, lines and branches | 90% | partition 99.4% and 99.2%; top 99.5% and 99.2% | chain-final-3, top-route-10 |
| Mutants caught, all and control | 85% and 70% | partition 86.7% and 75%; top 90% and 90% | chain-final-3, top-route-10 |

## What is closed and what is open

The design is not signed off. The partition `ksme_chain` gives SIGNOFF PASS at its
own level (chain-final-3). The top level `kithara_sme` passed 28 of its 29 checks in
its whole sign-off run of top-route-10; the static IR drop failed, and stands in
`signoff/pending` with its figures and cause, so that the sign-off verdict is at best
SIGNOFF OPEN until it is fixed.

Closed:

* the specification, interface specification, timing budgets and design review (R1 to
  R11 of the first review and five cases of a second one);
* the full RTL of both levels with `ENGINES` = 2, frozen from commit `824382e`, and the
  bit-exact reference model, checked against a double-precision inverse DFT;
* the twelve-run top-level bench, which passes in Verilator, as the sign-off runs it, and
  covers every review finding;
* the partition from synthesis to GDS and its hand-off views (LEF, Liberty at SS, TT
  and FF, each written in a session of its own, netlist, SPEF, SDC), with SIGNOFF PASS
  and the final netlist proved equivalent to the RTL;
* the top from synthesis to the merged GDS: floorplan, power grid, scripted H-tree,
  clock trees, full scan in 78 chains, repair, routing without violations;
* the project's own checks of the targets that sign-off does not measure, each also
  seen to fail on a bad input (`make checks-bad`).

Open:

* the top's static IR drop: 3.43% on VDD and 2.85% on VSS against 2.0%, at the
  partitions' supply pins, with each partition counted at its own run's 110.4 mW (an
  estimate that rests on the macros' Liberty power); the spine's cells read under 0.9%.
  The top's M8 and M9 grid was made denser once (7.0% before); the path through the M7
  straps and V6 cuts over the partitions' M6 pins has not been worked on yet;
* the rule deck ran, as the sign-off command draws them, on 267 of the top's 1,332
  windows and 54 of the partition's 270; the other windows were not checked;
* the layouts and sign-off runs above are of the RTL of `2905bc1`. The partition's dead
  register bits were removed at `824382e` (39,298 cells synthesized, against 40,534 at
  `2905bc1`), and neither level has been laid out since;
* the bench's `fill` run fails in the simulator (`make sim TEST=fill`, seeds 1 to 3) at
  `2905bc1` and at `824382e` alike: the NDP whose first tone comes as the partitions
  become ready after a core reset is skipped (`SKIP_COUNT` 1, expected 0), and its report
  is not expected. It passes in Verilator, and its cause has not been looked into;
* the outline that 63% partition utilization gives from this pass's area (179.28 x
  146.34 um for the partition, 368.60 x 372.87 um for the die, in the specification's
  section on the RTL freeze) has not been laid out; the flow still derives 174.474 x
  142.56 um from the synthesized area.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the specification, the interface specification, timing budgets and the design review |
| `rtl/` | SystemVerilog of the partition (`chain/`), the top (`top/`) and the wrappers (`common/`) |
| `models/` | behavioural models of the SRAM macros, with the kit macros' pins |
| `tb/` | the top-level testbench and its bit-exact reference model |
| `tests/` | the model's own check and other test benches and inputs |
| `constraints/` | SDC of each level and mode |
| `flow/` | the implementation flow: a small Tcl library and the stage scripts of each level |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations and the list of open items |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and the CI steps |

## Tools

The project needs the `signoff` command, which is the project's sign-off: a level is
signed off only when `signoff run signoff/LEVEL.toml` ends in `SIGNOFF PASS`. It also
needs the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, KLayout, Verilator and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, function, coverage and mutant checks at both levels, the model and reset checks, both levels from synthesis to GDS with early sign-off and the layout checks of sign-off (all but the rule deck), the floorplan checks, both equivalence checks and the own checks, each also on its bad input |
| `make signoff` | both levels from synthesis to GDS, the whole sign-off of each level, both equivalence checks and the own checks |
| `make sim TEST=NAME` | one bench run in the simulator (`make bench` for all twelve) |
| `make model-check` | the reference model against a double-precision inverse DFT |
| `make layout-ksme_chain` | the partition from synthesis through clock tree, routing and ECO to GDS, with its hand-off views |
| `make gds-kithara_sme` | the top level from synthesis through H-tree, clock trees, repair and routing to the merged GDS |
| `make equiv-ksme_chain`, `make equiv-kithara_sme` | equivalence of each level's final netlist to its RTL |
| `make handoff`, `make handoff-bad` | the views that chip integration takes of both levels in `build/handoff` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists with and without supply pins, the SDC of each mode and a MANIFEST), read back in a layout session, and the read-back on a bad input |
| `make checks`, `make checks-bad` | the project's own checks of the targets that sign-off does not measure, and each on a bad input |
| `make flat-timing` | the flat timing check of both levels, with its worst setup and hold slack by path class in `build/checks/flat/STAGE/classes.txt`, the worst paths in `worst_paths.txt` there, and their excerpt in `runs/flat-timing.rst` |

A stage is redone when the content of its sources changes. `build/` holds every result;
it starts empty, and every result is rebuilt from the committed files.
