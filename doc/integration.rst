Springbok-DENC integration notes
================================

Springbok-DENC (``springbok_denc``) is an eight-lane dictionary encoder for ASAP7 at 1.0 GHz, delivered to the chip as one hard block. Each lane takes one 64-bit column value per cycle on the west edge and returns, in arrival order, a 13-bit code with first-occurrence and overflow flags on the east edge. Inside the block, eight copies of the hardened partition ``denc_shard`` stand in two rows of four on either side of a horizontal spine, and each partition holds four ``fakeram_256x64`` macros, 32 in all. Two instances of the block are placed beside the column-scan clusters.

The block is not signed off (section Open items). Figures come from the clean rebuild rebuild-1 of commit 56fb0d6 (runs/rebuild-1.rst). Figures said to be measured on the final databases of rebuild-1 were read from those databases with OpenROAD. Function, resets and budgets are those of the implementation plan and the interface specification.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (measured on the final databases of rebuild-1)
   * - Outline
     - 438.912 by 321.030 um, 140,903.9 um2 (1.37:1)
   * - Core
     - 2.160 um inside every edge, no cell nearer the edge
   * - Site and row grid
     - 8,128 sites of 0.054 um across, 1,189 rows of 0.270 um up
   * - Signal routing
     - M1 to M7 (M1 to M6 inside the partitions)
   * - Power routing
     - M8 straps and M9 straps, the M9 straps being the supply pins
   * - Signal pins
     - 777, on M4 (west and east edges) and M5 (north and south edges)

Orientations
~~~~~~~~~~~~

The supply pins are vertical M9 straps, and the west and east pins are on M4, which runs horizontally in the kit. Every 90-degree rotation would turn both across their preferred direction and is not allowed. Of the remaining four, R0 and MX leave the x positions of the M9 straps unchanged, and both instances then fit one chip strap pattern. MY and R180 move a strap from x to 438.912 um minus x, which puts the straps 7.408 um (modulo their 10.8 um spacing) off the R0 pattern. No origin on the placement grid below corrects this, because 7.408 um is not a multiple of 0.432 um.

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 25 15

   * - Orientation
     - Key and code pins
     - APB and clock, reset, scan pins
     - M9 straps
     - Use
   * - R0
     - keys west, codes east, lane 0 at the south end
     - APB north, clock, reset and scan south
     - on the pattern
     - allowed
   * - MX
     - keys west, codes east, lane 0 at the north end
     - APB south, clock, reset and scan north
     - on the pattern
     - allowed
   * - MY, R180
     - keys east, codes west
     - as R0 (MY) or as MX (R180)
     - off the pattern
     - not allowed
   * - R90, R270, MXR90, MYR90
     - on the north and south edges, on M4
     - on the west and east edges, on M5
     - horizontal
     - not allowed

In both allowed orientations the key pins are on the west edge and the code pins on the east edge. Each block must therefore stand with its west edge towards the column-scan cluster that drives its keys.

The origin (the lower-left corner of the placed outline) must lie on the site and row grid and must put the edge pins on the kit's M4 and M5 tracks (pitch 0.048 um, offset 0.012 um from the chip's origin). This gives the following grid. The block is a whole number of rows tall, so its north edge also lands on a row boundary.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Orientation
     - x of the origin
     - y of the origin
   * - R0
     - a multiple of 0.432 um
     - a multiple of 2.160 um
   * - MX
     - a multiple of 0.432 um
     - 1.890 um plus a multiple of 2.160 um

Pins
----

Every signal pin is a rectangle 0.024 um wide and 0.192 um deep at the edge, centred on a track of its layer. Coordinates are pin centres in R0 from the block's lower-left corner (measured on the final databases of rebuild-1). Under MX a y coordinate becomes 321.030 um minus y. Buses run lowest bit first, from south to north on the west and east edges and from west to east on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 10 8 57 25

   * - Edge
     - Layer
     - Ports in order along the edge
     - Span (um)
   * - West
     - M4
     - for each lane i from 0 to 7: ``key_valid[i]``, ``key_data[64i+63:64i]``, ``key_ready[i]``
     - y 131.436 to 189.420
   * - East
     - M4
     - for each lane i from 0 to 7: ``code_valid[i]``, ``code_value[13i+12:13i]``, ``code_first[i]``, ``code_overflow[i]``
     - y 131.436 to 188.796
   * - North
     - M5
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - x 179.484 to 259.452
   * - South
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - x 199.500 to 231.996
   * - South
     - M5
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - x 236.652, 237.564, 238.524, 239.436
   * - Over the die
     - M9
     - ``VDD``, ``VSS`` (section Power)
     - whole width

The key and code pins lie within the height of the spine (y 130.410 to 190.620 um). Each lane has a window of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Lane
     - Key pins, y (um)
     - Code pins, y (um)
   * - 0
     - 131.436 to 138.396
     - 131.436 to 137.532
   * - 1
     - 138.732 to 145.692
     - 138.780 to 144.876
   * - 2
     - 146.028 to 152.988
     - 146.076 to 152.172
   * - 3
     - 153.276 to 160.236
     - 153.420 to 159.516
   * - 4
     - 160.572 to 167.532
     - 160.716 to 166.812
   * - 5
     - 167.868 to 174.828
     - 168.060 to 174.156
   * - 6
     - 175.164 to 182.124
     - 175.356 to 181.452
   * - 7
     - 182.412 to 189.420
     - 182.700 to 188.796

Clocks
------

The block has two clocks, ``clk`` for the core and ``pclk`` for the APB register file, both on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 28 28

   * - Port
     - Period (func, shift)
     - Registers
     - Insertion at SS, min / mean / max
     - Insertion at FF, min / mean / max
   * - ``clk``
     - 1.0 ns, 10.0 ns
     - 4,012 in the top
     - 446.9 / 478.2 / 542.8 ps
     - 290.2 / 308.6 / 361.1 ps
   * - ``pclk``
     - 10.0 ns, 10.0 ns
     - 50
     - 189.0 / 194.4 / 200.4 ps
     - 130.0 / 136.1 / 141.4 ps

The insertion delays are those of ``make check-clock-tree`` on the final databases of rebuild-1. The partitions' registers are not counted in the ``clk`` row. Their clock pins are reached over a trunk of their own at 246.5 to 264.5 ps at SS, each partition's tree adds 218.5 to 269.6 ps (mean 236.1 ps), and every partition stands within 4.4 to 22.4 ps of the top's register mean (limit 50 ps).

The constraints define ``clk`` and ``pclk`` at the pins with no source latency, and every port budget counts from the clock arrival at the block's register nearest the mean (section Port budgets). The chip's clock must therefore reach the block's ``clk`` pin 478 ps at SS (309 ps at FF) ahead of the chip registers that exchange data with the block, and its ``pclk`` pin 194 ps at SS (136 ps at FF) ahead of the chip's APB registers. Any difference between the chip's lead and these figures, in either corner, is lost from the port budgets. The ``clk`` insertion delay is over the implementation plan's 350 ps target (section Open items).

``pclk`` is asynchronous to ``clk``. Every crossing between them passes a two-flop synchronizer inside the block or is qualified by one (interface specification, section Clock-domain crossings). The chip needs no phase relation between the two clocks.

Resets
------

Both resets are active low and asynchronous at the pins, and each passes a two-flop synchronizer in its own domain (implementation plan, section Resets). They may be asserted and released at any phase of their clocks. A reset shorter than its minimum is not supported.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Reset
     - Domain
     - Minimum length
     - Behaviour
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - Clears the core and starts the table sweep. ``key_ready`` stays 0 until the sweep ends, about 260 cycles after ``rst_n`` rises. The APB port keeps working.
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles
     - Clears the register file. ``pready`` is low until the register file leaves reset. The core keeps encoding.

The constraints bound the path from ``rst_n`` to its synchronizer by one ``clk`` period and the path from ``presetn`` by 10 ns, with no hold check on either. With ``test_mode`` at 1, each synchronizer output is replaced by its reset pin.

Port budgets
------------

Port delays count from the clock arrival at the block's register nearest the mean arrival of its clock. An input budget is the time that the chip may use from that edge to the block's pin, and an output budget is the time that the chip needs from the pin to its capturing register. Minimum delays are 0 on every port. The sign-off command requires every port register to stand within 50 ps of that mean. The budgets hold for a ``BUFx4_ASAP7_75t_R`` driving each input and a load of 5 fF on each port. Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV on cells and nets, in both modes. The figures are those of the constraints (constraints/springbok_denc_func.sdc, constraints/springbok_denc_shift.sdc and constraints/springbok_denc_common.sdc) and of the interface specification, section Top-level ports.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Clock
     - ``func`` (``clk`` 1.0 ns)
     - ``shift`` (``clk`` 10.0 ns)
   * - ``key_valid``, ``key_data``
     - ``clk``
     - input 450 ps
     - input 450 ps
   * - ``key_ready``
     - ``clk``
     - output 450 ps
     - output 450 ps
   * - ``code_valid``, ``code_value``, ``code_first``, ``code_overflow``
     - ``clk``
     - output 500 ps
     - output 500 ps
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - input 4.0 ns
     - input 4.0 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output 4.0 ns
     - output 4.0 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - input 450 ps, output 500 ps
     - input 4.0 ns, output 4.0 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - input 450 ps, output 500 ps
     - input 4.0 ns, output 4.0 ns
   * - ``rst_n``
     - ``clk``
     - at most 1.0 ns from the pin, no hold
     - at most 10.0 ns, no hold
   * - ``presetn``
     - ``pclk``
     - at most 10.0 ns, no hold
     - at most 10.0 ns, no hold
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

In rebuild-1, 71 ports met logic with no buffer between (``key_data`` among them), and ``scan_in[5]`` missed hold by 7.4 ps at SS (section Open items).

Power
-----

The block exposes VDD and VSS only as vertical M9 straps, 1.6 um wide, one every 10.8 um with VSS and VDD alternating, which gives each net a pitch of 21.6 um. They are specified in the top's grid script (flow/springbok_denc/pdn.tcl) with an offset of 5.0 um, and were measured on the final databases of rebuild-1 as below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 30

   * - Net
     - Left edge, x (um)
     - Width
     - Extent, y (um)
   * - VSS
     - 6.360 + n × 21.600, n = 0 to 19
     - 1.600 um
     - 2.151 to 319.452
   * - VDD
     - 17.160 + n × 21.600, n = 0 to 19
     - 1.600 um
     - 2.151 to 318.879

Further VDD and VSS pin shapes are cut at the spine, with one piece below y = 141.252 um and one above y = 182.852 um. They are 1.6 um VDD shapes at x = 109.076, 217.476 and 325.876 um, and narrow shapes beside the west edge (VDD at 3.756 to 4.156 um, VSS at 4.236 to 4.636 um) and the east edge (VDD at 433.796 to 434.596 um, VSS at 435.156 to 435.956 um).

Inside the block, the M9 straps are joined by V8 arrays (cut pitch 0.114 um) to horizontal M8 straps, which are the top's own straps in the spine, channels and margins and the partitions' supply pins over the partitions. The M8 straps are joined by via stacks to vertical M5 straps, which are joined to the M6 straps and to the M1 and M2 rails.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Layer
     - Direction
     - rebuild-1 (commit 56fb0d6)
     - Flow of commit 5c93bd7 and later (not routed yet)
   * - M9
     - vertical
     - 1.6 um at 21.6 um for each net, the block's pins
     - unchanged
   * - M8
     - horizontal
     - 1.6 um at 10.8 um in the top, 1.6 um at 21.6 um in the partitions
     - 0.6 um at 5.4 um at both levels
   * - M6
     - horizontal
     - 0.288 um at 5.4 um
     - unchanged
   * - M5
     - vertical
     - 0.12 um at 5.4 um
     - 0.12 um at 2.7 um in the partitions, 5.4 um in the top

The chip connects to the block on M9 only, and it must join every VDD and VSS shape, because the block's IR-drop figures take all of them as ideal sources. The kit's layer above M9 is Pad, which runs horizontally. The chip can therefore cross the block with Pad straps and drop V9 arrays onto every M9 strap, in the way the top drops V8 arrays from its M9 straps onto the partitions' M8 pins. The block's M9 straps stop between 1.578 and 2.151 um inside the north and south edges, and chip M9 straps can reach them only by entering the outline. Neither way has been tried.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Value
     - Run
   * - Power at TT (0.70 V)
     - 283.5 mW, of which 261.6 mW in the eight partitions (estimate, with each macro assumed to draw 2.0 mW)
     - sign-off command, rebuild-1
   * - Static drop, top grid
     - 0.98% on VDD, 1.39% on VSS (limit 2%)
     - sign-off command, rebuild-1
   * - Static drop, partition
     - 7.05% on VDD, 7.07% on VSS (limit 1%, open)
     - sign-off command, rebuild-1

The specification's 3% static drop per rail is shared as 1% in the partition and 2% in the top grid (implementation plan, section Power). The chip grid's own drop up to the M9 pins comes on top of these figures.

Keep-outs and halos
-------------------

Every routing layer from M1 to M9 is in use over the whole outline. Signals use M1 to M7, M8 carries the straps of both levels and M9 the supply pins. The chip must treat the outline as blocked on M1 to M9 and connect only at the pins. Routing over the block was not examined.

Inside the block, no cell stands within 2.160 um of the edge, and the rows are cut 2.0 um round each partition and, inside a partition, 2.0 um round each macro. A halo of 2 um round the outline, the same as the top keeps round each partition, is advised so that the edge pins on M4 and M5 stay reachable.

Scan chains
-----------

The block has 17 scan chains, from ``scan_in[k]`` to ``scan_out[k]`` on the south edge. Chains 0 to 15 are clocked by ``clk``. Chain k runs through the top's own ``clk`` registers in the column of partition k / 2 (the southern half of the column for the lower partition, the northern half for the upper one) and then through chain k mod 2 of ``u_shard`` k / 2. Chain 16 holds the 50 ``pclk`` registers. Chains are shifted in mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1, ``clk`` and ``pclk`` at 10 ns), and ``scan_en`` and ``test_mode`` are held at 0 in ``func``. No other test mode is constrained.

The lengths are those of rebuild-1, taken from the chain stitching of its placement step. The block holds 34,950 scan flops, 4,062 in the top and 3,861 in each partition (two chains of 1,931 and 1,930). ``make check-scan-shard check-scan-top`` shifted every chain of rebuild-1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 30 28

   * - Chain
     - Clock
     - Top registers
     - Then
     - Length
   * - 0, 1
     - ``clk``
     - 244, 244
     - ``u_shard0`` chains 0, 1
     - 2,175, 2,174
   * - 2, 3
     - ``clk``
     - 388, 387
     - ``u_shard1`` chains 0, 1
     - 2,319, 2,317
   * - 4, 5
     - ``clk``
     - 295, 294
     - ``u_shard2`` chains 0, 1
     - 2,226, 2,224
   * - 6, 7
     - ``clk``
     - 77, 76
     - ``u_shard3`` chains 0, 1
     - 2,008, 2,006
   * - 8, 9
     - ``clk``
     - 245, 244
     - ``u_shard4`` chains 0, 1
     - 2,176, 2,174
   * - 10, 11
     - ``clk``
     - 388, 387
     - ``u_shard5`` chains 0, 1
     - 2,319, 2,317
   * - 12, 13
     - ``clk``
     - 295, 294
     - ``u_shard6`` chains 0, 1
     - 2,226, 2,224
   * - 14, 15
     - ``clk``
     - 77, 77
     - ``u_shard7`` chains 0, 1
     - 2,008, 2,007
   * - 16
     - ``pclk``
     - 50
     - nothing
     - 50

Kit set-up
----------

The flow reads the ASAP7 platform through a copy at build/kit/asap7, from which the withdrawn macro ``fakeram_256x128`` is removed by scripts/kit_setup.sh. The script does the following:

- It mirrors ``$FLOW_HOME/platforms/asap7`` and links every file except those whose name contains ``fakeram_256x128``.
- It rewrites every text file that names the macro (a list or a configuration) without the lines that name it.
- It fails if any file of the copy, compressed Liberty and GDS included, still names the macro.
- It replaces an existing copy only when the contents differ, to avoid disturbing runs that read it.

It is run by ``make kit``, with ``FLOW_HOME`` set to the directory that holds platforms/asap7. Every flow step depends on it, and it runs again when the script or ``FLOW_HOME`` changes. ``make check-withdrawn`` confirms that no netlist of either level contains ``fakeram_256x128``, and it found none in rebuild-1. Chip-level runs that read the block should read the platform through the same copy.

Typical-only SRAM views
-----------------------

``fakeram_256x64`` has a typical timing view only. The constraints of both levels derate its cell delays by 10% (0.90 early, 1.10 late) in every corner, where the kit's cells take 5%, and the partition's SS, TT and FF timing views are written from its routed database with that view. Every slack or delay on a path through a macro is therefore an estimate, at both levels and in the chip. The key, code and APB ports start and end at the top's own registers (implementation plan, section Hit path), and their budgets include no macro arc. The power figures are estimates as well, because each macro's draw is an assumed 2.0 mW.

Open items
----------

The block is not signed off. The sign-off command ran in full at both levels on rebuild-1 (commit 56fb0d6) and ended OPEN for the partition and FAIL for the top. The top's only failure was a pending row that no longer matched a miss, and that row has since been removed. The items below are open in rebuild-1, as listed in signoff/pending and in the README, section Status. The last row, the block's abstract, is added for the chip.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Level
     - Item
     - rebuild-1
     - Since
   * - Partition
     - setup
     - -26.3 ps at SS in ``func`` (226 of 7,983 endpoints, TNS -2,956 ps), from the hash register through the PMT's merge compare into the ROB's code register
     - needs an RTL change
   * - Partition
     - electrical
     - 18 pins over the 320 ps slew limit at SS (worst 333.4 ps), 60 ports meeting logic with no buffer
     - every port buffered at placement, tried to global route only
   * - Partition
     - IR drop
     - 7.07% against 1%
     - grid of 5c93bd7, estimated at 0.75%, not read by the sign-off command
   * - Partition
     - DRC
     - 70 markers of M6.W.2
     - 0.6 um M8 straps, not through the deck
   * - Top
     - setup
     - -23.6 ps at SS in ``func`` (69 of 9,710 endpoints, TNS -525.5 ps), from the partitions' reply outputs into ``u_reply_xbar/lrsp_*``
     - reply registers' clocks delayed by two buffers, not routed
   * - Top
     - hold
     - -7.4 ps at SS from ``scan_in[5]``, -2.8 ps at FF on the counter snapshot chain (4 endpoints)
     - no change yet
   * - Top
     - electrical
     - 21 pins over the slew limit at SS (worst 418.0 ps), 71 ports meeting logic with no buffer
     - every port buffered at placement, not routed
   * - Top
     - clocks
     - port register ``u_counters/snapshot_request`` 61.2 ps from the mean arrival at SS and 53.6 ps at TT (limit 50 ps), 40 clock pins with slews up to 78.9 ps at TT (limit 60 ps) behind the ``pclk`` tree's leaf buffers
     - cause of the slews not analysed
   * - Top
     - DRC
     - 841 markers of M6.W.2 in 291 of 1,452 windows
     - 0.6 um M8 straps, not through the deck
   * - Top
     - levels
     - the partition's run is not a pass
     - no change yet
   * - Top, flat
     - flat timing (own check)
     - setup -30.4 ps at SS in ``func`` across the top, hold -28.1 ps at SS and -6.3 ps at FF from ``scan_in[5]``
     - no change yet
   * - Top
     - clock tree (own check)
     - registers spread 95.9 ps (target 80 ps) and reach 542.8 ps (target 350 ps) at SS (design review, row C1)
     - no change yet
   * - Partition
     - size limit (own row)
     - the locked limit of 46,000 cells is twice the specification's 23,000
     - no change yet
   * - Top
     - size
     - own logic of 23,231 cells against an estimate of 14,000 (ceiling 28,000)
     - no change yet
   * - Top
     - mutants
     - at ``--seed 2`` one mutant survives, a stuck claimed-way bit in partition 0 that changes no port
     - no change yet
   * - Partition
     - routed ECO
     - ``make eco-route-shard`` converges but is not taken by the final stage
     - no change yet
   * - Top
     - abstract
     - the flow writes LEF and timing views for the partition only, and no abstract of ``springbok_denc`` exists
     - no change yet

A newer build is in progress. Its figures are not given here, and every figure in this document is that of rebuild-1 until the new build is recorded.

Sources and checks
------------------

The following were read: the README, the implementation plan, the interface specification, the design review, the constraints of both levels, the floorplan, grid, clock and chain scripts of both levels, flow/lib/pins.tcl, flow/lib/floorplan.tcl, flow/lib/pdn.tcl, scripts/kit_setup.sh, the Makefile, the sign-off configuration and limits of both levels, signoff/pending, runs/rebuild-1.rst and runs/runs.rst.

The outline, rows, pin positions and layers, M9 supply shapes, partition placement and the absence of blockages were measured on the final databases of rebuild-1 with OpenROAD. Clock insertion delays come from ``make check-clock-tree``, power and IR drop from the sign-off command, and chain lengths from the chain stitching log, all of rebuild-1.

The following were not checked. The orientations and the origin grid were derived from the measured pin and strap positions and the kit's track script, and have not been tried in a chip floorplan. Neither way of joining the M9 pins has been tried, and routing over the block was not examined. The grid of commit 5c93bd7 has not been built into a routed database.
