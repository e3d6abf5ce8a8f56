<!-- ========================================================================
     README.md
     Planet-SGDMA block: what it is, status, how to build
     ======================================================================== -->

# Planet-SGDMA

Planet-SGDMA is the scatter-gather DMA engine of an 8-port 3 Gb/s SAS/SATA
RAID-on-chip controller, built in IHP SG13G2 for a 135 MHz core clock. The
top level `sgdma_top` holds the AXI4 manager (128-bit data, 40-bit address),
the context manager with its element fetcher for 256 tags, the host arbiter,
the register port, the TAP and MBIST. It places one hardened slice,
`sgdma_slice`, four times. Each slice serves two drive ports with a reorder
tracker, frame buffers in four two-port SRAMs, a frame splitter and byte
realigners. The design has 19 SRAMs.

The design is **not signed off**. Both levels are synthesized and placed on
their designed floorplans at full size, and the slice routes globally with no
overflow. All twelve testbench runs pass on the RTL, but the protocol
models have found rules that the RTL does not follow yet, and the top's
global route is still over capacity in places. Clock trees, detailed
routing, GDS and the sign-off run are not done yet. `signoff/pending` lists
every open item with its reason.

![Placed slice, run slice-14](runs/sgdma_slice_placed.png)

The placed slice (run slice-14): the four frame-buffer SRAMs stand as
vertical strips with a buffer band between each pair, host-side logic to the
west and link-side logic to the east.

## Targets and results

The table gives each target of the specification against the latest
measurement and the run that made it. Runs are listed in `runs/runs.csv`;
bench figures come from the testbench's throughput run in the sign-off
command's bench check. The layout figures are from the RTL of commit ad96452 and the flow of commit
c073f44; the slice's RTL has not changed since, and the top's context manager
gained its command queue in commit 2bb6d97 and the fixes of the following
commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells (synthesis) | 34,000 (17,000 planned) | 26,895 | slice-14 |
| Top cells of its own (synthesis) | 28,000 (14,000 planned) | 24,980 | top-06 |
| Tracker depth per port | 8 to 20 | 8 | slice-14 |
| Slice utilization at floorplan | 50% | 50.0% (52.3% after placement repair) | slice-14 |
| Slice outline | about 2:1 | 1,010.9 x 2,018.5 um | slice-14 |
| Top die | column of four slices | 1,891.2 x 8,145.9 um | top-06 |
| Placed setup WNS, slow corner | -0.37 ns or better | slice +0.201 ns, top +0.991 ns | slice-14, top-06 |
| Slice global route overflow | 0 | 0 | slice-14 |
| Top global route overflow | 0 | 8,980 tracks (open) | top-06 |
| Inbound rate, one slice | 91% or more | 99.2% | bench test=throughput |
| Outbound rate, one slice | 91% or more | 98.5% | bench test=throughput |
| Header to first host request | 12 cycles or fewer | 11 | bench test=throughput |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 | sign-off bench check |
| Protocol models | pass | 7 configurations pass, 13 rule variants fail as expected | `make model` |
| Placed slice netlist equal to the RTL | proved | equivalent | `make equivalence` |
| Timing in every mode, both corners | no negative slack | not run | |
| Static IR drop per level | 0.8% | not run | |
| Supply EM, worst segment | below 0.35 of the LEF DC limit | not run | |
| Clock insertion and skew | 5.1 ns, 0.6 ns | not run | |
| DRC and LVS | clean | not run | |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design and bench checks, the slice flow
through placement with the flow's own checks, equivalence of the placed slice
against the RTL, early sign-off of both levels and the floorplan check with
its bad case. `make layout` builds both levels through global route, and
`make model` runs the protocol models (outside CI).

The project needs the sign-off command `signoff`, which judges every level,
OpenROAD, Verilator and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis,
layout, simulation and equivalence tools and their versions are listed in
`tools/README.rst`. `build/` may be a link to a folder outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, wrappers in `rtl/common` |
| `tb/` | self-checking testbench and reference model |
| `model/` | protocol models of walks, tags and the tracker |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings by stage |
| `tools/` | tool commands, the synthesis script, hooks and notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and the layout picture |
