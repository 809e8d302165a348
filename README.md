# Kithara-SME

Kithara-SME is the Wi-Fi sensing measurement engine of a 4x4 Wi-Fi 7 access point. For
every trigger-based sounding NDP it separates the four P-matrix streams on each of the
four receive chains, turns each stream into a 64-tap channel impulse response with a
1,024-point radix-4 inverse transform in block floating point, aligns the four chains
to a common exponent and sends the channel state to the MAC as one report. It runs at
1.35 GHz in ASAP7 as four copies of one hardened partition, `ksme_chain`, around the
top level `kithara_sme`, with 60 SRAM macros.

![kithara_sme, merged GDS](doc/images/kithara_sme_gds.png)

The picture is the merged GDS of the top laid out with the repaired reception, report
slots and window (top-route-13): the four partitions with their LTF and twiddle SRAMs
(red, south or north of each partition) and engine banks (red, in a column at each side
edge), the spine's eight CSI banks (green) and the 10 um channels between the partition
columns. The SRAMs have no layout in the kit, so they are drawn from their LEF outlines;
the routing layers are left out.

Release 1.4 at `13ce0cc` is the signed-off release: SIGNOFF PASS under the release bars
at all three levels (`runs/release-1-4.rst`). Chip integration takes its ECO level
`kithara_sme_eco1` (`make handoff`, folder `build/handoff/kithara_sme_eco1`): the top of
release 1.4 with the counter-read ECO, which makes byte reads of the four event counters
coherent (interface specification, section Counter reads). Releases 1.1 to 1.4 build
from their own commits (`13e31b8`, `2de18d8`, `5b76807`, `13ce0cc`), whose RTL and
scripts are those of their layouts.

Release 1.4 repairs five defects that releases 1.2 and 1.3 share, which simulation of the
ECO level at its ports showed: a report's last beat held by the MAC freed the next
report's CSI slot, an NDP paced as the standard's symbol timing allows was reported with
every chain missing, a truncated NDP was reported long after its last tone and took the
next NDP's tones, an NDP that lost its first tones used up later descriptors, and a
descriptor's window opened one cycle early (specification, sections Reception, Reports
and Schedule and descriptor pairing). Five bench runs that fail on the old RTL check them
(`paced`, `truncated`, `late_start`, `held_last`, `window_edge`). The flow reads the
parasitics before the port constraints in every timed stage
(`runs/port-references-1.rst`), the shift mode times `scan_en`
(`runs/scan-enable-1.rst`), and the ECO's read patch takes its select from registers of
its own, which clears the flat timing miss of release 1.3 (`runs/eco1-3.rst`). The sign-off
of all three levels is in `runs/release-1-4.rst`.

## Releases

| Release | Commit | What it is |
| --- | --- | --- |
| 1.0 | `e33dd17` (layouts of `105d198`) | both levels at the frozen outline, SIGNOFF PASS under the release bars (`runs/release-1.rst`) |
| 1.1 | `13e31b8` | release 1.0's design with input delays on the raw resets, builds that repeat exactly (`runs/top-repeat-1.rst`), CI inside 30 minutes, new bench checks for two mutant survivors (`runs/release-1-1.rst`) |
| 1.2 | `2de18d8` | the counter-read ECO level `kithara_sme_eco1` on release 1.1's routed top, its routes kept off the clock tree's tracks and its port budgets counted from the frozen top's registers; SIGNOFF PASS under the release bars at all three levels (`runs/eco1.rst`, `runs/release-1-2.rst`) |
| 1.3 (not signed off) | `5b76807` | SRAM clock gates, power 212.3 mW against release 1.2's 510.8 mW; the top laid out again (`runs/top-route-12.rst`) and the ECO stage made to hold on it (`runs/eco1-2.rst`); the ECO level misses the project's flat timing check (`runs/release-1-3.rst`) |
| 1.4 | `13ce0cc` (partition and top sources of `6927eb8`) | the five defects of reception, report slots and window repaired, the port budgets' reference registers picked with parasitics, `scan_en` timed in shift, the ECO's read patch fed by its own decode registers and its new registers on two clock leaves; all three levels laid out again (`runs/top-route-13.rst`, `runs/eco1-3.rst`); SIGNOFF PASS under the release bars at all three levels (`runs/release-1-4.rst`) |

No tag is in the repository. A release is named by its commit here, and a tag exists
only where the repository holds one.

## Targets and results

Figures come from the release runs of release 1.4 (release-1-4: the partition and the
top at `cb0f0dc`, the ECO level at `13ce0cc`, on partition final DEF `d6b36181`, top
`0ad81c4b` and ECO `d44bf4f8`) and from the own checks at `688643a` on the same layouts
(`runs/checks.csv`), unless the last column names another run.
Every figure that rests on an SRAM path or SRAM power is an estimate, because the kit's
SRAM views are typical only.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Power, bench workload at TT (estimate) | at most 459.8 mW at the top and the ECO level, 10% under release 1.2's 510.84 mW | partition 42.55 mW; top 211.66 mW; ECO level 211.87 mW | release-1-4 |
| Core clock | 740.7 ps at SS, 5% OCV, 22 ps setup uncertainty | partition: setup +11.1 ps at SS, hold +5.1 ps at FF; top: setup +49.3 ps, hold +5.0 ps; ECO level: setup +49.2 ps, hold +4.9 ps (sign-off) | release-1-4 |
| ECO level's own goals | as derived in `runs/eco1-3.rst` | 218 cells added (211 to 271), none removed, moved or resized, 770 nets rerouted (at most 813), setup +49.2 ps (at least +48.2), hold +4.9 ps (at least +4.1) | release-1-4 |
| Flat timing across both levels, extracted | no negative slack | top: setup +12.9 ps at SS, hold +6.1 ps at FF; ECO level: setup +12.9 ps, hold +4.9 ps, in `func` (own check); by class in `runs/checks.csv` | checks at `688643a` |
| Scan enable settling in shift, top | within the shift period, 5 ns | 1,694.1 ps at SS and 952.6 ps at FF to a partition's `scan_en` (sign-off, on the flow change's own layout) | scan-enable-1 |
| NDP latency, last tone to report header | at most 6,144 cycles | 2,790 cycles | bench `workload` |
| NDP period at the shortest gap | at most 22,528 cycles | 18,108 cycles (gap 1,728) | bench `workload`, `gap` |
| Whole design, placed | about 292,000 cells and 60 SRAMs, with the H-tree | 239,978 placed cells (4 x 45,186 + 59,234) and 60 SRAMs | release-1-4 |
| Partition size | about 65,000 cells (`ENGINES` = 2) | 39,657 synthesized, 45,186 placed | release-1-4 |
| Top's own logic | about 32,000 cells | 42,365 synthesized, 59,234 placed | release-1-4 |
| Partition outline | 63% utilization of a 179.28 x 146.34 um core; die 25,974 to 27,213 um2 | 62.2% (own check, final layout); die 181.44 x 148.50 um, 26,944 um2 | release-1-4 |
| Top outline | die 136,066 to 142,070 um2 | 372.924 x 377.19 um, 140,663 um2 | release-1-4 |
| Clock insertion delay, SS and FF | 650 ps | top 423.8 ps and 285.8 ps, ECO level 429.8 and 287.1 ps (flat, own check) | checks at `688643a` |
| Clock skew, SS and FF | 120 ps | top 64.3 ps and 55.3 ps, ECO level 69.1 and 55.7 ps (flat, own check) | checks at `688643a` |
| Tap-to-tap spread, SS and FF | 25 ps | 1.4 ps and 1.0 ps | checks at `688643a` |
| Hold buffers | under 7% of cell area | partition 2.57%, top 6.71%, ECO level 6.69% | checks at `688643a` |
| SLVT cells | at most 28% | partition 9.97%, top 9.02%, ECO level 9.05% | checks at `688643a` |
| Plain channels | at most 12 um | 10.044 um | checks at `688643a` |
| Scan chains | every chain shifts, about 1,000 flops at most | partition 16 of 16 (longest 502); top 78 of 78 (longest 953); ECO level 78 of 78 (longest 997) | checks at `688643a` |
| Static IR drop, partition | 1.0% | 0.17% on VDD and 0.32% on VSS (estimate) | release-1-4 |
| Static IR drop, top | 2.0% | top 0.68% on VDD and 0.68% on VSS, ECO level 0.68% and 0.68% (estimates), with each partition at its own run's 42.55 mW | release-1-4 |
| Routing, every level | no router violation | 0 violations, 0 shorts, 0 opens | release-1-4 |
| Bench coverage, lines and branches | 90% | partition 99.6% and 99.4%; top 99.7% and 99.3%; ECO level 99.7% and 99.4% | release-1-4 |
| Mutants caught, all and control | 85% and 70% | partition 93.3% and 75%; top 93.3% and 95%; ECO level 93.3% and 95% | release-1-4 |


## What is closed and what is open

Closed:

* the five defects of reception, report slots and window timing, each with a bench run
  that fails on the old RTL and passes on the repaired one, with the specification's
  rules and the reference model brought to the repaired design; the pacing of tones that
  the reception rules rely on is derived in the specification (Tone rate and NDP length);
* the sign-off of release 1.4: SIGNOFF PASS under the release bars at all three levels
  (partition 29 passed, top 30, ECO level 31), each with its figures within the
  record (`runs/release-1-4.rst`);
* the ECO level's clock slew: its 44 new registers on one clock leaf gave 60.2 ps at TT
  against the 60 ps bar; the stage now splits them over two leaves of 22, at 33.9 ps
  (`runs/eco1-3.rst`, Clock leaf split);
* the specifications' false or missing statements on the peak chain's close, the
  registers' reset values and fields, the descriptor limit, resets, report headers,
  the ring's first frame, pending entries, time-outs, `CHAIN_EN` of skipped NDPs, the
  LTF store's release and the two new cases where requests meet;
* the ECO level's flat timing: +12.9 ps setup at SS and +4.9 ps hold at FF in the
  project's own check (`runs/eco1-3.rst`), where release 1.3 missed by 15.5 ps;
* the port budgets' reference registers, picked with parasitics in every timed stage, as
  sign-off picks them, and `scan_en` timed in the shift mode;
* the power of release 1.3's plan: 211.7 mW at the top and 211.9 mW at the ECO level
  against at most 459.8 mW, the partition 42.55 mW, from the breakdown of release 1.2
  (`runs/power-1.rst`), the plan and its review (specification, Power; design review G1
  to G13);
* the specification, interface specification, timing budgets, integration notes and
  design review (R1 to R11 of the first review, five cases of a second one, three
  findings of a reading of the landed work, V1 to V8 of a reading of release 1.0 and E1
  to E7 of the ECO's review), and the verification guide;
* the full RTL of both levels with `ENGINES` = 2 and the bit-exact reference model,
  checked against a double-precision inverse DFT;
* the top-level bench of seventeen runs (the design's twelve and five more that sign-off
  runs as its extra bench), which passes in Verilator, as sign-off runs it, and in the
  four-state simulator, and covers every review finding;
* all three levels at the frozen outline from synthesis to GDS, with the scripted H-tree,
  full scan in 78 chains, repair and routing without violations; built twice from an
  empty build folder on a new machine (at `73e43a3`, and at `eb13a55` with the split
  leaf), each level gave its DEF byte for byte, and every stage, the ECO level's and the
  hand-off's included, is redone on its scripts' content, not their dates (`eb13a55`);
* the hand-off views of all three levels, the ECO level's included (`make handoff` at
  `daf1be2`, whose sources are those of `13ce0cc`; 0 failed at every level), read back
  in a layout session with no unconstrained endpoint;
* the static IR drop of the top (runs `top-route-11.rst`);
* the project's own checks, each also seen to fail on a bad input (`make checks-bad`);
* a clean-clone `.ci/run` of `eb13a55`, with an empty home: 44 of 44 steps passed in
  3,556 s.

Open:

* `make release` was not run as one command from an empty build folder on release 1.4;
  its steps were run by hand, in clean clones, on layouts that two builds from an empty
  folder gave byte for byte (`runs/release-1-4.rst`);
* an NDP in which no chain finishes waits for the 12,288-cycle gap time-out of any chain
  that stops after the last tone of LTF 0, 1 or 2, and is then reported up to about
  15,200 cycles after its last tone, beyond the 6,144-cycle deadline; any other
  truncated NDP is reported within it (specification, Known risks);
* the top buffers `scan_en` as the slew repair left it, a chain of about 700 buffers in
  18 levels (1,694 ps at SS to a partition), not a tree like the partition's; it meets
  the shift mode, and the top's hand-off timing view is still written with `scan_en` at
  0, so it has no `scan_en` arcs (`runs/scan-enable-1.rst`);
* a reading of the repaired RTL found that the acceptance condition "a CSI slot is free"
  can no longer be false when an NDP starts, so a mutant of that condition would survive
  every run; no proof was run;
* the `held_last` run relies on the packer's present timing to put the next report's
  header into the skid register while the MAC holds a last beat; a packer with other
  timing could pass it without the repair;
* the rule-deck draw of the ECO level's release run reaches 8 of the 11 windows that hold
  the ECO's new cells or refilled sites (`scripts/eco_windows.py` on the final layout);
  columns 15 and 17 of rows 19 and 20, in the middle of the spine, are not in it, as in
  release 1.3's draws;
* the register clock gates of plan P2 (about 12 mW), not taken;
* the rule deck runs, as the sign-off command draws them, on a fifth of each level's
  windows. Further seeds took release 1.1's partition to at least 157 of its 285 windows
  (8 draws) and its top to at least 781 of its 1,444 (9 draws), with no violation outside
  the stock blocks' rules (`runs/release-1-1.rst`); on release 1.4's layouts only the
  runs' own draws were checked;
* every timing figure on an SRAM path and every power and drop figure rests on the
  kit's typical-only SRAM views, and is an estimate;
* the top's drop analysis feeds each partition's current into the middle of each of its
  supply-pin shapes; the top's M7 pairs stand over that line, and no analysis that
  spreads the current over the straps was run (`runs/top-route-11.rst`);
* the whole design holds 239,978 placed cells against the requirement's 292,000, the
  partition 39% under its estimate and the top's own logic 32% over it (synthesized
  cells); nothing was padded or cut;
* mutant survivors that the top's ports cannot see (in release 1.4's runs the partition
  2 of 30 and 5 of 20 in control logic, the top and the ECO level each 2 of 30 and 1 of
  20), such as a clock gate's enable held at 1. The verification guide gives the reason
  for each from the RTL, and no formal proof of their equivalence was run;
* the flow's own check reads no clock slew, so the ECO level's 60.2 ps at TT on one leaf
  was first seen by sign-off's clock check (`runs/eco1-3.rst`).

Closed at 1.1: every build of one commit, from empty or restarted, gives the same DEF and
GDS (`runs/top-repeat-1.rst`), the ECO's included; the raw resets have input delays, so
the hand-off read-back counts no unconstrained endpoint at any level; the bench drives
the ring as it drives the core reset; two more of the top's mutants are caught; a
clean-clone `.ci/run` of `c342c02` passed all 44 steps in 1,098 s (18 minutes).


## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the specification, the interface specification, timing budgets, the integration notes, the CI guide, the verification guide and the design review |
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
| `make ci` | the test command: lock, function, coverage and mutant checks at every level, the model and reset checks, every level from synthesis to GDS with early sign-off and the flow's own check of each, the floorplan checks and the equivalence checks, each also on its bad input (see `doc/ci.rst`) |
| `make signoff` | every level from synthesis to GDS, the ECO level included, the whole sign-off of each level, the equivalence checks and the own checks |
| `make release` | every level from synthesis to GDS, the partition's whole sign-off with its figures recorded, the upper levels' figures recorded, then the release bars at every level, the two upper levels side by side, with the equivalence checks and the own checks beside them; follow it with `make handoff` |
| `make sim TEST=NAME` | one bench run in the simulator (`make bench` for all seventeen) |
| `make model-check` | the reference model against a double-precision inverse DFT |
| `make layout-ksme_chain` | the partition from synthesis through clock tree, routing and ECO to GDS, with its hand-off views |
| `make gds-kithara_sme` | the top level from synthesis through H-tree, clock trees, repair and routing to the merged GDS |
| `make equiv-ksme_chain`, `make equiv-kithara_sme` | equivalence of each level's final netlist to its RTL |
| `make handoff`, `make handoff-bad` | the views that chip integration takes of both levels in `build/handoff` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists with and without supply pins, the SDC of each mode and a MANIFEST), read back in a layout session, and the read-back on a bad input |
| `make checks`, `make checks-bad` | the project's own checks of the targets that sign-off does not measure, and each on a bad input |
| `make flat-timing` | the flat timing check of both levels, with its worst setup and hold slack by path class in `build/checks/flat/STAGE/classes.txt`, the worst paths in `worst_paths.txt` there, and their excerpt in `runs/flat-timing.rst` |

A stage is redone when the content of its sources changes. `build/` holds every result;
it starts empty, and every result is rebuilt from the committed files.
