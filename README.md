# tsi24

tsi24 is an STS-24 concatenation aligner and time-slot interchange for a SONET line card. It sits
behind the switch fabric, realigns the members of each STS-Nc group that crossed the fabric on
different paths, reorders the 24 STS-1 slots through a double-buffered slot map and rebuilds
H1/H2/H3 for the line framer. It is built in IHP SG13G2 at a core clock of 103.68 MHz, with six
SRAM macros and a ring of 83 pads, and is placed and routed flat as one level.

<img src="doc/images/tsi24_layout.png" width="400" alt="tsi24 placed layout">

The picture is the placed design (`make picture`): pad ring, the two slot-map macros on the
north edge and the four deskew macros around the central channel.

**Status: not signed off.** See [Status](#status).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per egress word | 2.000 | bench `+test=virus`, 2e4c0cf |
| size | about 31,000 cells, ceiling 62,000 | 45,258 logic cells (+13,062 buffers) | synth-1, c4449c4 |
| utilization | 53% | 53.43% | place-2, 61136d9 |
| pads per side | at most 22 | west 22, east 22, north 19, south 20 | floorplan check, 9373475 |
| placed setup, `core_clk` | WNS at least -0.48 ns | +0.118 ns | place-2, 61136d9 |
| placed setup, `ing_clk` | WNS at least -0.96 ns | +3.72 ns | place-2, 61136d9 |
| setup and hold, all modes, both corners, routed | closed | open | |
| static IR at 1.25 x virus power | 2% (1.6% at virus power) | not yet measured | |
| MBIST on all six macros, final netlist | passes | passes on RTL (`+test=tap`) | bench |

## Status

Closed: the specification, interface and review documents (`doc/`), the reference model
(`model/`), the full RTL (`rtl/`), the testbench (`tb/`), the constraints for the three modes
(`constraints/`), and the flow through placement with early sign-off clean on the placed
database.

Open (each stands in `signoff/pending` with its figure where the sign-off command judges it):

- The bench runs `alignment` and `absence` fail on the RTL (NDF on a remapped egress slot, and a
  justification counted for a path in AIS).
- Clock trees, routing, GDS and the whole sign-off run are under way; their figures are not in
  this table yet.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK
in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench`, the flow through global placement with its checks, `signoff run --early` on the placed database and the floorplan check |
| `make model` | the reference model's own checks |
| `make sim` | every bench run under Verilator, with its verdict and time |
| `make place` | synthesis, floorplan, power grid, scan flops and placement |
| `make gds` | clock trees, routing and GDS |
| `make signoff` | the whole level from a clean checkout to GDS, the sign-off command, the scan shift simulation and the four-state simulation |

`.ci/run` installs what CI needs and runs `make ci`. `build/` holds every result and is never
committed.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and macro models |
| `model/` | Python reference model |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `scripts/` | floorplan and chain checks |
| `tests/` | scan shift and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
