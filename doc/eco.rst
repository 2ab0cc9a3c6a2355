Link error counters ECO
=======================

Release 1.1 adds the read-only register ``LINK_ERRORS`` (index 0x0005), which counts received flits that failed their CRC and replays started by the transmitter.
It goes in as a functional ECO on the routed database of release 1.0, so the 1.0 RTL and scripts stay as they are and ``make`` still rebuilds that database byte for byte.
The interface note gives what the register shows at the ports, and the specification gives its logic and crossing.

Flow
----

- The change is a patch in ``eco/`` against the 1.0 RTL and testbench, which make applies to a copy under ``build/eco/src``.
- The ECO starts from ``final.odb`` of 1.0 and stops if its SHA-256 differs from the one in ``eco/base.sha256``, which is that of the release notes of 1.0.
- The patched copy is synthesized with the base script.
  Synthesis optimises the whole flat netlist, so a small change of the RTL moves cells everywhere, and the two netlists cannot be compared cell by cell.
- The changed logic is found in the RTL instead.
  Both RTL versions are elaborated and flattened without optimisation, and every register, memory write, macro input and output port is compared by the structure of the logic in front of it, back to registers, memories, macros and ports, which are known by name.
  Equal structure is equal function, so every register that is not listed keeps its logic, and random states of both synthesized netlists cross-check that.
  The change touches 370 registers (the configuration registers whose load enable now includes the pending read, and the host request path behind ``cfg_ready``) and adds 75.
- For each listed and new register the plan takes the cone of the patched netlist, back to registers, ports and macros, and brings it into the routed database as new cells.
  Logic of the base that then drives nothing is removed, with the hold, repeater and slew buffers on it.
- Clock gates follow the patched netlist.
  A gate of the layout whose registers all change to one new enable keeps its place in the tree and takes the new enable.
  Where only some of a gate's registers change, a new gate beside it takes the same clock and the changed registers.
  New registers behind a gate get a new gate, which hangs on a net that feeds other gates, and free new registers hang on leaf nets beside other flops, at most three new sinks on one net.
- New flops become scan flops and join a chain between two flops of their own domain, on the shortest chain among the links within 60 um, since every scan input is bounded at 600 ps in functional mode.
- The new flops land mostly over the host interface, so they lengthen the chains at the west end.
  The chains lie side by side along the strip in the order of their numbers, and each pair of neighbours then exchanges a stretch of flops at two places where they pass within 15 um, so that every chain ends with the same count.
  At each place two flops of one domain swap their scan inputs, and each scan input still reaches its own scan output.
- The new cells are placed at the mean place of the cells they connect to, and the legaliser moves only them into free sites, with every cell of the base locked.
  Fill leaves the rows for the edit and comes back at the end.
- Slew, load, setup and hold (functional, shift and capture) are repaired on global routes of the touched nets only, with every other cell and net held as it is.
  The router then rebuilds the touched nets incrementally, and the base's final stage adds fill, checks, extraction and reports.
  The GDS is written without dates.
- The sign-off command pairs the routed netlist with the patched synthesis by name.
  The ECO keeps or rewires some gates of the base under their old names, while the patched synthesis gives five of those names to gates of other registers (two in the host request path and three in the host registers).
  Those five are renamed in the copy of the patched synthesis that sign-off reads (``synth_checked.v``), with a ``_patched`` ending, and the renaming is listed in ``build/eco/synth_names.txt``.
- Our own equivalence check proves the routed netlist equal to the patched RTL in two steps, since no hint of the patched synthesis describes the edited layout as a whole: the patched synthesis against the patched RTL, with that synthesis's hints, and the routed netlist against the patched synthesis, whose registers carry the same names.
  A routed netlist with one gate changed fails the second step.

The base layout has no spare cells, so every new gate needs a free site and a new placement, and every touched net a new route.
Spare cells would have turned part of this into a change of metal layers alone; here it cost new cells in the rows of the host interface, 804 removed cells, their hold buffers put in again, and about 3,400 nets routed again.

Targets
-------

The targets are those of the base block, and the ECO's own:

- at most 2,000 cells added and 4,000 nets rerouted (the plan adds 884 cells, and repair about as many again);
- ports, pins, pin order, the outline, the placement of every kept cell and the clock tree kept, with the exceptions listed in the ECO's sign-off configuration;
- scan chains as even as before the ECO (at most one flop apart).

The cell and net targets were not set from the plan alone.
When the ECO flow first landed (commit e382377), before the patch existed, they were 1,500 cells added and 2,500 nets rerouted.
The commit that brought the patch (08b4f16) raised them to 2,000 and 4,000, after the plan and repair had given more cells and nets than those first figures.
Release 1.1 ended at 1,779 cells added and 3,992 nets rerouted, 8 nets under the raised target.

The figures of each run are in the run record of the ECO.

After release 1.1
-----------------

Release 1.2 is a new run of the flow, not an ECO, and ``make`` no longer includes the ECO's rules (``flow/eco.mk``).
The ECO's patch, scripts and sign-off configuration stay in the tree as they ran, and they run at commit 50ef682, the release commit of 1.1, on the 1.0 database that ``make`` rebuilds there.

Two changes have been made to them since.
The hold repair of ``flow/eco.tcl`` in shift and capture read each test mode's constraints over the functional ones, and ``read_sdc`` adds to the constraints in force, so the functional constant on ``scan_clk`` and the false hold paths into ``SI`` left no scan path to repair.
The shift mode now replaces the functional one and starts empty, and capture is read on top of it, as in the flow's scan hold stage.
The log prints the worst hold paths into the scan inputs on new and changed nets before and after each repair.
The three mends of release 1.2 were first tried as an ECO on the 1.0 database, which needed two changes to the plan (a changed register that the patched synthesis proves unneeded is kept with its old logic, and new registers behind a gate of the patched netlist that shares a name with one of the layout get a gate of their own); that ECO missed setup and left 129 gcells of overflow, so the release went to a new run and the plan was left as it ran for 1.1 (record: release 1.2).

