Link error counters ECO
=======================

Release 1.1 adds the read-only register ``LINK_ERRORS`` (index 0x0005), which counts received flits that failed their CRC and replays started by the transmitter.
It goes in as a functional ECO on the routed database of release 1.0, so the 1.0 RTL and scripts stay as they are and ``make`` still rebuilds that database byte for byte.
The interface note gives what the register shows at the ports, and the specification gives its logic and crossing.

Plan
----

- The change is a patch in ``eco/`` against the 1.0 RTL and testbench, which make applies to a copy under ``build/eco/src``.
- Two event flops are added at the sources, one in the receive link layer (a flit whose CRC check failed) and one in the transmit link layer (a replay started).
  Each event is registered again next to the counters, so the wire across the strip runs from flop to flop in a whole core cycle.
- The counters, the snapshot register and the core side of the read handshake sit in the core half of the host interface, next to the configuration registers at the west end of the middle band.
- The configuration registers in the ``emu_clk`` domain hold a read of ``LINK_ERRORS`` until the snapshot has crossed, by a four-phase request and acknowledge through two-stage synchronizers.
  The snapshot is loaded in the core when the synchronized request rises and does not change until the next request, so the host side reads a stable value.
- The ECO script starts from ``final.odb`` of 1.0 and fails if its SHA-256 differs from the one that release 1.0 recorded.
  It synthesizes the patched RTL with the base script, and compares the new netlist with the base netlist module instance by module instance.
  Every instance whose cells or connections differ is replaced: its old cells are removed from the routed database and the new ones are brought in, while registers that both netlists have keep their cell, place, clock and scan connection.
- New cells are placed in the free sites nearest the logic they connect to, with every unchanged cell locked.
  New flops become scan flops and join the chain of their slice, one flop at a time to the shortest chain nearby, so the chains stay within one flop of each other.
  Each new flop or clock gate hangs on the nearest leaf net of its clock tree.
- Setup, hold and slew are repaired on the changed nets only, and the router reroutes the nets that changed, incrementally.
  Fill is taken out before the edit and put back after it, and the GDS is written without dates.

Targets
-------

The targets are those of the base block, and the ECO's own:

- about 400 cells added (counters, snapshot, handshake, event flops and their repair), and fewer than 300 removed with the replaced instances;
- fewer than 1,500 nets rerouted;
- ports, pins, pin order, the outline, the placement of every kept cell and the clock tree kept, apart from the listed exceptions.

The base layout has no spare cells, so every new gate needs a free site and a new placement, and every touched net a new route.
