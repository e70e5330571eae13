r06: buffered ports, scan chains ordered by clock leaf, and the first routed block
=================================================================================

Run r06 is the first to go from RTL to a routed database. It was built from
a clean build folder of commit 6439f86 (RTL as of 720780e), with eight threads
in every OpenROAD stage. It answers three faults that r04 left open.

Placement (flow/place.tcl)
--------------------------

- Every port now has a buffer (``buffer_ports``). ``scan_en`` and
  ``scan_mode`` are freed from their case analysis for it, so that
  ``scan_en`` also gets a buffer tree from ``repair_design``, which now keeps
  a 20% margin on slew and capacitance. In r04 it was one net of 9,847 pins.
- The first try of this placement timed the new ``scan_en`` tree against the
  functional period and ended at -50.9 ps and -15.7 ns TNS, all of it on
  scan-enable pins (``u_bridge.acknowledge_rdata_q[7]/SE``, 12 buffers deep,
  1,174 ps arrival). ``scan_en`` is constant in functional mode and sign-off
  times it only against the 10 ns shift period, so the flow now leaves its
  setup out and keeps its hold. The rerun met the placement bound::

      worst slack max -0.2
      tns max -0.3

- Global placement was the plain (not timing-driven) mode, which took about
  one minute here against 35 to 46 minutes for the timing-driven mode.

Clock tree (flow/cts.tcl, flow/scan_reorder.tcl)
------------------------------------------------

r04 needed 13,464 hold buffers, and a count of their loads on r04's database
showed 6,727 of them in front of scan inputs (``SDFHx1/SI``): the chains were
stitched by location before the tree existed, so neighbouring flip-flops of a
chain sat on different leaf buffers. The chains of each clock are now
restitched after the tree: the flip-flops of one leaf net follow each other,
the leaf groups keep the stitched order, and the chains keep their lengths
and ports::

    cts: clk, 10178 scan flip-flops on 1222 leaf nets
    cts: apb_clk, 82 scan flip-flops on 8 leaf nets
    cts: scan links between two leaf nets, 5322 before reordering, 1228 after

The hold margin of the repair was lowered from 20 to 10 ps, which still
covers the step from estimated to extracted wires and a few ps of flat
timing in a parent.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (on r03's placement)
     - r06
   * - hold endpoints at FF before repair
     - 8,493
     - 1,633
   * - hold buffers after the tree
     - 13,464
     - 4,611
   * - setup WNS at SS after the tree
     - +0.1 ps
     - 0.0 ps
   * - hold WNS at FF after the tree
     - +13.9 ps
     - +9.3 ps
   * - tree stage time
     - 23 min
     - 5 min

The scan shift check (scripts/check_scan_shift.sh) passed on the reordered
netlist of the tree stage: 16 of 16 chains shift with the listed lengths.

Clock latency at SS runs from 347 ps (the ungated register tree) to 491 ps
(the rate RAM of engine 0, joined 39.6 um from its leaf buffer); at FF the
registers spread from 194 to 306 ps. The gated trees of the engines are
deeper than the ungated one.

Global route (flow/route.tcl)
-----------------------------

Layer adjustments are now M2 0.5, M3 0.4, M4 0.2 and 0.15 above, against 0.25
on every layer in r04::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        508860   286555     56.31%          0
    M3        796734   373667     46.90%          0
    M4        803574   312246     38.86%          0
    M5        964626   224326     23.26%          0
    M6        720319    86336     11.99%          0
    M7        834322    47437      5.69%          0

    grt_first: setup at ss, WNS -59.7 ps, TNS -19421.8 ps
    grt_first: hold at ff, WNS -3.4 ps, TNS -28.5 ps
    grt: setup at ss, WNS -0.2 ps, TNS -0.2 ps
    grt: hold at ff, WNS 7.5 ps, TNS 0.0 ps

Repair at global route inserted 320 more hold buffers. The stage took 10
minutes. The same stages in a second clean clone of the commit gave the same
figures.

Detailed route (flow/route.tcl)
-------------------------------

Detailed routing on M2 to M7 (clocks from M4) with eight threads took 51.5
minutes and at most 34.5 GB. The markers fell quickly and then stalled::

    iteration   0      1      2     3    4   5   6 ... 63
    markers     28741  4348   3507  122  23  2   2 ... 2

Iteration 0 left mostly end-of-line keep-outs on M2 (9,645), against 38,194
markers in r04's iteration 0. The last two markers are one per RAM stack::

    violation type: Metal Spacing
      srcs: inst:u_input.u_level_ram.u_ram net:u_input.u_header_ram.read_data\[0\]
      bbox = (34.2940, 81.3600) - (34.3300, 81.4080) on Layer M4
    violation type: Metal Spacing
      srcs: inst:u_output.g_bank\[1\].u_bank.u_ram net:u_output.g_bank\[0\].u_bank.read_data\[0\]
      bbox = (208.4540, 81.3600) - (208.4900, 81.4080) on Layer M4

The two RAMs of each edge stack abutted, and the upper RAM's ``rd_out[0]``
pin lies 0.048 um above its lower edge, so its wire on M4 could not keep its
spacing to the lower RAM. The floorplan now stands them 2.88 um apart, and
scripts/check_floorplan.tcl fails a stack closer than the halo; on r06's
floorplan it reports::

    MISS  stack gap u_input.u_header_ram.u_ram 0.000 um above u_input.u_level_ram.u_ram, at least 2.16
    MISS  stack gap u_output.g_bank\[0\].u_bank.u_ram 0.000 um above u_output.g_bank\[1\].u_bank.u_ram, at least 2.16

The stage then failed while filling the rows, before it wrote the routed
database::

    [ERROR DPL-0050] No fillers found for LVTN.

It offered only the RVT fillers, and the block has LVT clock buffers and
scan flip-flops. The fill now takes the fillers of all three flavors, and
the routed database is saved before the fill, which is a stage of its own
(flow/fill.tcl). r06 left no routed database; run r07 is the next.
