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

Chip integration takes the ECO level `kithara_sme_eco1` of release 1.2 (`make handoff` at
`2de18d8`, folder `build/handoff/kithara_sme_eco1`): the frozen top of release 1.1 with
the counter-read ECO, which makes byte reads of the four event counters coherent
(interface specification, section Counter reads). Release 1.2 stays the signed-off
release. Releases 1.1 and 1.2 build from their own commits (`13e31b8`, `2de18d8`), whose
RTL and scripts are those of their layouts.

Releases 1.2 and 1.3 share five defects of the top, which simulation of the ECO level at
its ports showed: a report's last beat held by the MAC frees the next report's CSI slot,
an NDP paced as the standard's symbol timing allows is reported with every chain missing,
a truncated NDP is reported long after its last tone and takes the next NDP's tones, an
NDP that lost its first tones uses up later descriptors, and a descriptor's window opens
one cycle early. The RTL from `7aec036` on repairs them (specification, sections
Reception, Reports and Schedule and descriptor pairing), and five bench runs that fail on
the old RTL check them (`paced`, `truncated`, `late_start`, `held_last`, `window_edge`).
The flow reads the parasitics before the port constraints in every timed stage
(`runs/port-references-1.rst`), and the shift mode times `scan_en`
(`runs/scan-enable-1.rst`). The ECO's read patch now takes its select from registers of
its own, which clears the flat timing miss of release 1.3 (`runs/eco1-3.rst`).

All three levels were laid out again from these sources (`runs/top-route-13.rst`,
`runs/eco1-3.rst`). No level of the repaired design is signed off yet. Whole sign-off
runs of the partition and the top at `3213041` had passed every check that had ended
when this commit was made, and had not ended: the partition 15, among them equivalence,
LVS, crossings, routing and power, and the top 11, among them equivalence, LVS and
crossings. The top's and the ECO
level's slack runs passed (setup +49.3 and +21.6 ps at SS, hold +5.0 and +5.1 ps at
FF). The ECO level's whole run was stopped when its route was found to leave one short,
which `74c864b` mends; on the mended layout the frozen table (11 of 11) and slack (36 of
36) passed, and the project's flat timing check gives +5.8 ps setup at SS. No
`make release` has been run on the repaired design, so no release names it.

## Releases

| Release | Commit | What it is |
| --- | --- | --- |
| 1.0 | `e33dd17` (layouts of `105d198`) | both levels at the frozen outline, SIGNOFF PASS under the release bars (`runs/release-1.rst`) |
| 1.1 | `13e31b8` | release 1.0's design with input delays on the raw resets, builds that repeat exactly (`runs/top-repeat-1.rst`), CI inside 30 minutes, new bench checks for two mutant survivors (`runs/release-1-1.rst`) |
| 1.2 | `2de18d8` | the counter-read ECO level `kithara_sme_eco1` on release 1.1's routed top, its routes kept off the clock tree's tracks and its port budgets counted from the frozen top's registers; SIGNOFF PASS under the release bars at all three levels (`runs/eco1.rst`, `runs/release-1-2.rst`) |
| 1.3 (not signed off) | `5b76807` | SRAM clock gates, power 212.3 mW against release 1.2's 510.8 mW; the top laid out again (`runs/top-route-12.rst`) and the ECO stage made to hold on it (`runs/eco1-2.rst`); the ECO level misses the project's flat timing check (`runs/release-1-3.rst`) |

No tag is in the repository. A release is named by its commit here, and a tag exists
only where the repository holds one.

## Targets and results

Figures come from the release run at `2de18d8` (release-1-2), whose layouts are those of
`13e31b8` (release-1-1) for the partition and the top, unless the last column names
another run. The first rows give release 1.3 (release-1-3, at `5b76807`) and the
repaired design (top-route-13 and eco1-3, at `66a46de` to `74c864b`). Every figure that
rests on an SRAM path or SRAM power is an estimate, because the kit's SRAM views are
typical only.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Power, bench workload at TT (estimate) | release 1.3: at most 459.8 mW at the top and the ECO level, 10% under release 1.2 | release 1.2: partition 110.11 mW, top 510.84 mW; release 1.3: partition 42.55 mW, top 212.26 mW, ECO level 212.41 mW | release-1-2, release-1-3 |
| Core clock, release 1.3 | as below | partition: setup +4.8 ps, hold +9.2 ps; top: setup +41.7 ps, hold +7.0 ps; ECO level: setup +1.7 ps, hold +4.7 ps (sign-off); ECO level flat: setup -15.5 ps (own check) | release-1-3 |
| Core clock, repaired design | as below | partition: setup +5.8 ps, hold +1.1 ps (flow); top: setup +49.3 ps, hold +5.0 ps (sign-off, slack only); ECO level: setup +21.6 ps, hold +5.1 ps (sign-off, slack only); ECO level flat: setup +5.8 ps, hold +6.2 ps (own check) | top-route-13, eco1-3 |
| Scan enable settling in shift, top | within the shift period, 5 ns | 1,694.1 ps at SS and 952.6 ps at FF to a partition's `scan_en` (sign-off, on the flow change's own layout) | scan-enable-1 |
| Core clock | 740.7 ps at SS, 5% OCV, 22 ps setup uncertainty | partition: setup +7.1 ps, hold +8.7 ps; top: setup +43.8 ps at SS, hold +4.9 ps at FF; ECO level: setup +43.6 ps, hold +4.4 ps (sign-off) | release-1-2 |
| NDP latency, last tone to report header | at most 6,144 cycles | 2,790 cycles | bench `workload` |
| NDP period at the shortest gap | at most 22,528 cycles | 18,108 cycles (gap 1,728) | bench `workload`, `gap` |
| Whole design, placed | about 292,000 cells and 60 SRAMs, with the H-tree | 242,192 placed cells (4 x 45,859 + 58,756) and 60 SRAMs | release-1 |
| Partition size | about 65,000 cells (`ENGINES` = 2) | 39,285 synthesized, 45,859 placed | release-1 |
| Top's own logic | about 32,000 cells | 43,508 synthesized, 58,756 placed | release-1 |
| Partition outline | 63% utilization of a 179.28 x 146.34 um core; die 25,974 to 27,213 um2 | 62.5% (own check, final layout); die 181.44 x 148.50 um, 26,944 um2 | release-1 |
| Top outline | die 136,066 to 142,070 um2 | 372.924 x 377.19 um, 140,663 um2 | release-1 |
| Clock insertion delay, SS and FF | 650 ps | 423.4 ps and 282.7 ps (flat, own check) | release-1-1 |
| Clock skew, SS and FF | 120 ps | 45.2 ps and 38.5 ps (flat, own check) | release-1-1 |
| Tap-to-tap spread, SS and FF | 25 ps | 0.8 ps and 0.8 ps | release-1-1 |
| Hold buffers | under 7% of cell area | partition 4.01%, top 5.72% | release-1-1 |
| SLVT cells | at most 28% | partition 8.64%, top 6.84% | release-1-1 |
| Plain channels | at most 12 um | 10.044 um | release-1 |
| Flat timing across both levels, extracted | no negative slack | setup +2.6 ps at SS and hold +3.0 ps at FF in `func`; by class in `runs/checks.csv` | release-1-1 |
| Scan chains | every chain shifts, about 1,000 flops at most | partition 16 of 16 (longest 502); top 78 of 78 (longest 949); ECO level 78 of 78 (longest 989) | release-1-1 |
| Static IR drop, partition | 1.0% | 0.45% (estimate) | release-1 |
| Static IR drop, top | 2.0% | 1.75% on VDD and 1.77% on VSS (estimate), with each partition at its own run's 110.1 mW | release-1-1 |
| Routing, both levels | no router violation | 0 violations, 0 overflow | release-1 |
| Bench coverage, lines and branches | 90% | partition 99.6% and 99.4% (release-1); top 99.7% and 99.3% | release-1-1 |
| Mutants caught, all and control | 85% and 70% | partition 86.7% and 75%; top 93.3% and 95% | release-1-1 |


## What is closed and what is open

Closed:

* the five defects of reception, report slots and window timing, each with a bench run
  that fails on the old RTL and passes on the repaired one, with the specification's
  rules and the reference model brought to the repaired design; the pacing of tones that
  the reception rules rely on is derived in the specification (Tone rate and NDP length);
* the specifications' false or missing statements on the peak chain's close, the
  registers' reset values and fields, the descriptor limit, resets, report headers,
  the ring's first frame, pending entries, time-outs, `CHAIN_EN` of skipped NDPs, the
  LTF store's release and the two new cases where requests meet;
* the ECO level's flat timing: +5.8 ps setup at SS and +6.2 ps hold at FF in the
  project's own check (`runs/eco1-3.rst`), where release 1.3 missed by 15.5 ps;
* the port budgets' reference registers, picked with parasitics in every timed stage, as
  sign-off picks them, and `scan_en` timed in the shift mode;
* release 1.3's power: 212.3 mW at the top and 212.4 mW at the ECO level against at most
  459.8 mW, the partition 42.55 mW, from the breakdown of release 1.2 (`runs/power-1.rst`),
  the plan and its review (specification, Power; design review G1 to G13), with the bench
  locked and passing all twelve runs unchanged;
* the specification, interface specification, timing budgets, integration notes and
  design review (R1 to R11 of the first review, five cases of a second one, three
  findings of a reading of the landed work, V1 to V8 of a reading of release 1.0 and E1
  to E7 of the ECO's review), and the verification guide;
* the full RTL of both levels with `ENGINES` = 2, frozen from commit `824382e` without
  dead logic, and the bit-exact reference model, checked against a double-precision
  inverse DFT;
* the top-level bench of seventeen runs (the design's twelve and five more that sign-off
  runs as its extra bench), which passes in Verilator, as sign-off runs it, and in the
  four-state simulator, and covers every review finding;
* both levels at the frozen outline from synthesis to GDS, with the scripted H-tree,
  full scan in 78 chains, repair and routing without violations;
* the sign-off of the partition and the top: SIGNOFF PASS under the release bars at
  `13e31b8`, `7878cbb` and `2de18d8` (and the partition's whole run);
* the ECO level's sign-off: SIGNOFF PASS under the release bars in `make release` at
  `2de18d8` (31 passed), with the frozen table, the rule deck and the mutants among
  its checks;
* the ECO level's goals: setup +43.6 ps at SS against +42.8 ps, once its port budgets
  count from the frozen top's reference registers as its hand-off constraints do
  (`runs/eco1.rst`, Port budgets), with 216 cells added and 823 nets rerouted;
* the static IR drop of the top, from 3.43% to 1.75% (runs `top-route-11.rst`);
* the hand-off views of all three levels, the ECO level's included (`make handoff`),
  read back in a layout session with no unconstrained endpoint;
* the project's own checks, each also seen to fail on a bad input (`make checks-bad`).

Open:

* the sign-off of the repaired design at every level: whole runs that end in SIGNOFF
  PASS, then `make release`;
* an NDP whose every chain stops after the last tone of LTF 0, 1 or 2 waits for the
  12,288-cycle gap time-out and is reported up to about 15,200 cycles after its last
  tone, beyond the 6,144-cycle deadline (specification, Known risks);
* the top buffers `scan_en` as the slew repair left it, a chain of about 700 buffers in
  18 levels (1,694 ps at SS to a partition), not a tree like the partition's; it meets
  the shift mode, and the top's hand-off timing view is still written with `scan_en` at
  0, so it has no `scan_en` arcs (`runs/scan-enable-1.rst`);
* the verification guide's mutant survivors were read on the RTL before the repairs;
* the ECO level's rule-deck windows were counted on release 1.3's layout only, where the
  draws reached 8 of the 12 windows that hold its new cells or refilled sites
  (`runs/release-1-3.rst`);
* the register clock gates of plan P2 (about 12 mW), not taken in release 1.3;
* the rule deck runs, as the sign-off command draws them, on a fifth of each level's
  windows. Further seeds took the partition to at least 157 of its 285 windows (8
  draws) and the top to at least 781 of its 1,444 (9 draws), over half of each, with no
  violation outside the stock blocks' rules (`runs/release-1-1.rst`); the other windows
  were not checked;
* every timing figure on an SRAM path and every power and drop figure rests on the
  kit's typical-only SRAM views, and is an estimate;
* the top's drop analysis feeds each partition's current into the middle of each of its
  supply-pin shapes; the top's M7 pairs stand over that line, and no analysis that
  spreads the current over the straps was run (`runs/top-route-11.rst`);
* the whole design holds 242,192 placed cells against the requirement's 292,000, the
  partition 40% under its estimate and the top's own logic 36% over it; nothing was
  padded or cut;
* mutant survivors that the top's ports cannot see (partition 4 of 30 and 5 of 20 in
  control logic, top 2 of 30 and 1 of 20), such as a clock gate's enable held at 1. The
  verification guide gives the reason for each from the RTL and from port traces, and
  no formal proof of their equivalence was run;

Closed at 1.1: every build of one commit, from empty or restarted, gives the same DEF and
GDS (`runs/top-repeat-1.rst`), the ECO's included; the raw resets have input delays, so
the hand-off read-back counts no unconstrained endpoint at any level; the bench drives
the ring as it drives the core reset; two more of the top's mutants are caught; the
top's power figure, 510.8 mW once the partition's run is complete; a clean-clone
`.ci/run` of `c342c02` passed all 44 steps in 1,098 s (18 minutes). At release 1.2's records
(`7fb4a7a`), a clean-clone `.ci/run` alone on the machine passed all 44 in 915 s.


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
