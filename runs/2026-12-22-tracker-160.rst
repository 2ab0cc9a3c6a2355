Tracker path at 160 entries
===========================

The run below was made on the tree of commit f61046e with the parameter changed on the command line.

The design review's R9 asks for placed timing of the tracker's same-cycle compare and issue at the chosen size and at the top of the accepted range.
We placed the block at ``TRACKER_ENTRIES=160`` (``make place TRACKER_ENTRIES=160``, its own build folder) with clock gates on, on the outline sized for 128 entries, at SS with scan flops and derates.

.. list-table::
   :header-rows: 1

   * - entries
     - synthesized cells
     - placed cells
     - tracker region density
     - tracker worst slack (ps)
     - ``core_clk`` worst slack (ps)
   * - 128
     - 87,733
     - 97,739
     - 66% at synthesis
     - +33.5
     - -38.5
   * - 160
     - 93,118
     - 103,177
     - 95.5% after placement
     - +11.1
     - -38.9

At both sizes the tracker's path meets: head line copy, 46-bit compare, OR over the entries and the valid-bit enable.
The worst ``core_clk`` path at both sizes is the tracker lookup of the response buffers, which runs from the east side to the tracker at the centre and back in one cycle (``u_response.u_lookup.lookup_tag`` to ``u_response.u_buffer``).
Registering the lookup result in the tracker would take it off the cycle, at one more cycle of completion latency; that RTL change is not made yet.

At 160 entries the tracker region, sized for 128, is 95.5% full, so a block built at 160 needs a wider tracker region and a die sized for it.
