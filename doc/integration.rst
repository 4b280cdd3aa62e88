Springbok-DENC integration notes
================================

Springbok-DENC (``springbok_denc``) is an eight-lane dictionary encoder for ASAP7 at 1.0 GHz, delivered to the chip as one hard block. Each lane takes one 64-bit column value per cycle on the west edge and returns, in arrival order, a 13-bit code with first-occurrence and overflow flags on the east edge. Inside the block, eight copies of the hardened partition ``denc_shard`` stand in two rows of four on either side of a horizontal spine, and each partition holds four ``fakeram_256x64`` macros, 32 in all. Two instances of the block are placed beside the column-scan clusters.

These notes describe rebuild-4 (runs/rebuild-4.rst), the clean build of the current design, which is release 1.0 with the counter snapshot fix in the top's RTL and the bounded move of outlier clock registers in the top's clock script. The partition was built by ``make gds-shard``, and the top by ``make gds-top`` and ``make signoff`` in a clean clone, which also ran the own checks. The hand-off views were written by ``make views`` in the same clone, and their manifests name commit 0ac8ef3. The build signs off at both levels: SIGNOFF PASS denc_shard (28 passed) and SIGNOFF PASS springbok_denc (29 passed), with every own check passing. Every figure in these notes comes from rebuild-4 unless it names another run. Layout figures were printed by ``make integration-figures`` on its final databases and clock figures by ``make check-clock-tree``. Power, IR drop, port and slack figures come from a second run of the top's sign-off command, with the sign-off configuration of commit ef1c073 (section Port budgets). The partition's final netlist and sign-off figures are byte for byte those of release 1.0 (commit 621642c, runs/release-1.0.rst), so every partition figure is release 1.0's. Function, resets and budgets are those of the implementation plan and the interface specification.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (final database of rebuild-4)
   * - Outline
     - 439.344 by 321.570 um, 141,279.9 um2 (1.37:1)
   * - Core
     - 2.160 um inside every edge, no cell nearer the edge
   * - Site and row grid
     - 8,136 sites of 0.054 um across, 1,191 rows of 0.270 um up
   * - Signal routing
     - M1 to M7 (M1 to M6 inside the partitions)
   * - Power routing
     - M8 straps and M9 straps, the M9 straps being the supply pins
   * - Signal pins
     - 777, on M4 (west and east edges) and M5 (north and south edges)

Orientations
~~~~~~~~~~~~

The supply pins are vertical M9 straps, and the west and east pins are on M4, which runs horizontally in the kit. Every 90-degree rotation would turn both across their preferred direction and is not allowed. Of the remaining four, R0 and MX leave the x positions of the M9 straps unchanged, and both instances then fit one chip strap pattern. MY and R180 move a strap from x to 439.344 um minus x, which puts the straps 6.976 um (modulo their 10.8 um spacing) off the R0 pattern. No origin on the placement grid below corrects this, because 6.976 um is not a multiple of 0.432 um.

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
     - 1.350 um plus a multiple of 2.160 um

Pins
----

Every signal pin is a rectangle 0.024 um wide and 0.192 um deep at the edge, centred on a track of its layer. Coordinates are pin centres in R0 from the block's lower-left corner, measured on the final database of rebuild-4. Under MX a y coordinate becomes 321.570 um minus y. Buses run lowest bit first, from south to north on the west and east edges and from west to east on the north and south edges.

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
     - y 131.724 to 189.660
   * - East
     - M4
     - for each lane i from 0 to 7: ``code_valid[i]``, ``code_value[13i+12:13i]``, ``code_first[i]``, ``code_overflow[i]``
     - y 131.724 to 189.036
   * - North
     - M5
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - x 179.676 to 259.644
   * - South
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - x 199.692 to 232.188
   * - South
     - M5
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - x 236.844, 237.756, 238.716, 239.628
   * - Over the die
     - M9
     - ``VDD``, ``VSS`` (section Power)
     - whole width

The key and code pins lie within the height of the spine (y 130.680 to 190.890 um). Each lane has a window of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Lane
     - Key pins, y (um)
     - Code pins, y (um)
   * - 0
     - 131.724 to 138.684
     - 131.724 to 137.820
   * - 1
     - 139.020 to 145.980
     - 139.020 to 145.116
   * - 2
     - 146.268 to 153.228
     - 146.364 to 152.460
   * - 3
     - 153.564 to 160.524
     - 153.660 to 159.756
   * - 4
     - 160.860 to 167.820
     - 161.004 to 167.100
   * - 5
     - 168.108 to 175.068
     - 168.300 to 174.396
   * - 6
     - 175.404 to 182.364
     - 175.644 to 181.740
   * - 7
     - 182.700 to 189.660
     - 182.940 to 189.036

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
     - 3,844 in the top
     - 461.0 / 491.9 / 520.8 ps
     - 286.1 / 314.1 / 342.6 ps
   * - ``pclk``
     - 10.0 ns, 10.0 ns
     - 50
     - 227.9 / 233.9 / 247.5 ps
     - 147.3 / 151.8 / 165.1 ps

The insertion delays are late arrivals with the constraints' derates, from ``make check-clock-tree`` on the final databases of rebuild-4, and the register counts come from ``make integration-figures``. The ``clk`` insertion delays leave out the two register groups that are clocked late by design (implementation plan, section Clock trees), although the register count includes them. The reply crossbar's 160 stage 2 registers arrive 54.5 ps after the other registers' mean at SS (531.9 to 560.2 ps), and the eight lanes' ``key_ready`` registers 22.0 ps after it (501.5 to 525.8 ps). At FF the offsets are 30.5 and 13.3 ps.

The partitions' registers are not counted in the ``clk`` row either. Their clock pins are reached over a trunk of their own at 268.0 to 299.7 ps at SS (180.3 to 208.1 ps at FF), and each partition's tree adds 220.6 to 256.3 ps at SS (register mean 235.3 ps; 139.0 ps at FF). The partitions' registers then stand 11.5 to 43.1 ps after the top's register mean at SS and 5.2 to 32.9 ps after it at FF (limit 50 ps).

The constraints define ``clk`` and ``pclk`` at the pins with no source latency, and every port budget counts from the clock arrival at the block's register nearest the mean (section Port budgets). That mean takes each register's arrival midway between its early and late value, so it lies below the late arrivals of the table. The sign-off command reads it as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``clk``
     - 460.7 ps
     - 294.7 ps
   * - ``pclk``
     - 218.4 ps
     - 141.8 ps

The chip's clock must therefore reach the block's ``clk`` pin by these times ahead of the chip registers that exchange data with the block, and its ``pclk`` pin by these times ahead of the chip's APB registers. Any difference between the chip's clock advance and these figures, in either corner, is lost from the port budgets. The ``clk`` insertion delay is over the implementation plan's 350 ps target and within the top's own target of 570 ps (implementation plan, section Clock trees).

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
     - Clears the core and starts the table sweep. ``key_ready`` stays 0 until the sweep ends (implementation plan, section Resets). The APB port keeps working.
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles
     - Clears the register file. ``pready`` is low until the register file leaves reset. The core keeps encoding.

The constraints bound the path from ``rst_n`` to its synchronizer by one ``clk`` period and the path from ``presetn`` by 10 ns, with no hold check on either. With ``test_mode`` at 1, each synchronizer output is replaced by its reset pin.

Port budgets
------------

Port delays count from the clock arrival at the block's register nearest the mean arrival of its clock. An input budget is the time that the chip may use from that edge to the block's pin, and an output budget is the time that the chip needs from the pin to its capturing register. Minimum delays are 0 on every port. The sign-off command requires every port register to stand within 50 ps of that mean, unless its configuration lists the register's group as an offset. The budgets hold for a ``BUFx4_ASAP7_75t_R`` driving each input and a load of 5 fF on each port. Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV on cells and nets, in both modes. The figures are those of the constraints (constraints/springbok_denc_func.sdc, constraints/springbok_denc_shift.sdc and constraints/springbok_denc_common.sdc) and of the interface specification, section Top-level ports.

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

No port meets logic without a buffer between. The sign-off command gives the following figures at the ports and across the block.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Where
   * - Port registers' distance from their clock's mean at SS
     - at most 29.6 ps (limit 50 ps)
     - every port register but the two named below, the farthest being lane 2's ``key_ready`` register
   * - Smallest setup slack on a port path
     - +50.4 ps at SS
     - from ``key_valid[7]`` into lane 7's ingress
   * - Smallest hold slack on a port path
     - +15.3 ps at FF
     - from ``key_data[65]`` into lane 1's ingress
   * - Smallest setup slack in the block
     - +34.3 ps at SS
     - inside the request crossbar
   * - Smallest hold slack in the block
     - +10.4 ps at FF
     - from lane 2's ingress to partition 2's ``key_data[50]``
   * - Partition input slew, closest to the partition views' 80 ps
     - 71.65 ps at SS
     - partition 6's ``sreq_tag[49]``

Two port registers stand farther from the mean. The scan stitch ends chains 2 and 3 on two registers of the reply crossbar's stage 2 (``u_reply_xbar/lrsp_code``), which drive ``scan_out[2]`` and ``scan_out[3]``. That group is clocked late by design (section Clocks), and the two registers stand 53.6 and 58.4 ps after the ``clk`` mean at SS. The top's sign-off configuration therefore lists the group as an offset (``[[timing.offset]]`` in signoff/springbok_denc.toml), and the sign-off command does not hold its registers to the mean. Their output paths are timed from the late clock and meet setup by at least +136.7 ps at SS and hold by at least +124.6 ps at FF in both modes, so the budgets of ``scan_out[2]`` and ``scan_out[3]`` hold as for the other ports.

Power
-----

The block exposes VDD and VSS only as vertical M9 straps, 1.6 um wide, one every 10.8 um with VSS and VDD alternating, which gives each net a pitch of 21.6 um. They are specified in the top's grid script (flow/springbok_denc/pdn.tcl) with an offset of 5.0 um, and were measured on the final database of rebuild-4 as below.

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
     - 2.151 to 319.419
   * - VDD
     - 17.160 + n × 21.600, n = 0 to 19
     - 1.600 um
     - 2.151 to 319.419

Further VDD and VSS pin shapes stop at the spine, in pieces below and above it.

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 45

   * - Net
     - x (um)
     - Width
     - Extent, y (um)
   * - VDD
     - 2.196, 108.596, 216.196 and 324.996 (left edges)
     - 1.600 um
     - 6.460 to 131.260 and 190.060 to 314.860
   * - VDD
     - 433.796 to 435.396
     - 1.600 um
     - 6.460 to 131.260
   * - VDD
     - 433.556 to 434.356
     - 0.800 um
     - 188.460 to 314.860
   * - VSS
     - 434.916 to 435.716
     - 0.800 um
     - 188.460 to 314.860

Inside the block, the M9 straps are joined by V8 arrays (cut pitch 0.114 um) to horizontal M8 straps, which are the top's own straps in the spine, channels and margins and the partitions' supply pins over the partitions. The M8 straps are joined by via stacks to vertical M5 straps, which are joined to the M6 straps and to the M1 and M2 rails.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Layer
     - Direction
     - Top (rebuild-4)
     - Partition (release 1.0)
   * - M9
     - vertical
     - 1.6 um at 21.6 um for each net, the block's pins
     - none
   * - M8
     - horizontal
     - 0.6 um at 5.4 um in the spine, channels and margins
     - 0.6 um at 5.4 um, the partition's pins
   * - M6
     - horizontal
     - 0.288 um at 5.4 um
     - 0.288 um at 5.4 um
   * - M5
     - vertical
     - 0.12 um at 5.4 um
     - 0.12 um at 5.4 um, and at 2.7 um over the macros

The chip connects to the block on M9 only, and it must join every VDD and VSS shape, because the block's IR-drop figures take all of them as ideal sources. The kit's layer above M9 is Pad, which runs horizontally. The chip can therefore cross the block with Pad straps and drop V9 arrays onto every M9 strap, in the way the top drops V8 arrays from its M9 straps onto the partitions' M8 pins. The block's M9 straps stop 2.151 um inside the north and south edges, and chip M9 straps can reach them only by entering the outline. Neither way has been tried.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Value
     - Run
   * - Power at TT (0.70 V)
     - 283.2 mW, of which 262.3 mW in the eight partitions at 32.79 mW each (estimate, with each macro assumed to draw 2.0 mW)
     - sign-off command, rebuild-4
   * - Static drop, top grid
     - 0.71% on VDD, 1.02% on VSS (limit 2%)
     - sign-off command, rebuild-4
   * - Static drop, partition
     - 0.62% on VDD, 0.63% on VSS (limit 1%)
     - sign-off command, release 1.0

The specification's 3% static drop per rail is shared as 1% in the partition and 2% in the top grid (implementation plan, section Power). Added, the two levels' worst drops come to 1.33% on VDD and 1.65% on VSS. The chip grid's own drop up to the M9 pins comes on top of these figures.

Keep-outs and halos
-------------------

Every routing layer from M1 to M9 is in use over the whole outline. Signals use M1 to M7, M8 carries the straps of both levels and M9 the supply pins. The chip must treat the outline as blocked on M1 to M9 and connect only at the pins. Routing over the block was not examined.

Inside the block, no cell stands within 2.160 um of the edge. The nearest rows stand 2.052 to 2.160 um from each partition and, inside a partition, 2.010 to 2.052 um from each macro. A halo of 2 um round the outline, the same as the top keeps round each partition, is advised so that the edge pins on M4 and M5 stay reachable.

Scan chains
-----------

The block has 17 scan chains, from ``scan_in[k]`` to ``scan_out[k]`` on the south edge. Chains 0 to 15 are clocked by ``clk``. Chain k runs through the top's own ``clk`` registers in the column of partition k / 2 (the southern half of the column for the lower partition, the northern half for the upper one), then through chain k mod 2 of ``u_shard`` k / 2, and ends on the top register of its segment nearest the ``scan_out`` pin. Chains 2 and 3 end on registers of the reply crossbar's late clock group (section Port budgets). Chain 16 holds the 50 ``pclk`` registers. Chains are shifted in mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1, ``clk`` and ``pclk`` at 10 ns), and ``scan_en`` and ``test_mode`` are held at 0 in ``func``. No other test mode is constrained.

The lengths were traced from ``scan_in`` to ``scan_out`` by ``make integration-figures`` on the final databases of rebuild-4. The block holds 34,958 scan flops, 3,894 in the top and 3,883 in each partition (two chains of 1,942 and 1,941). ``make check-scan-top`` and ``make check-scan-shard`` shifted every chain of rebuild-4.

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
     - 234, 234
     - ``u_shard0`` chains 0, 1
     - 2,176, 2,175
   * - 2, 3
     - ``clk``
     - 379, 378
     - ``u_shard1`` chains 0, 1
     - 2,321, 2,319
   * - 4, 5
     - ``clk``
     - 307, 306
     - ``u_shard2`` chains 0, 1
     - 2,249, 2,247
   * - 6, 7
     - ``clk``
     - 42, 41
     - ``u_shard3`` chains 0, 1
     - 1,984, 1,982
   * - 8, 9
     - ``clk``
     - 235, 234
     - ``u_shard4`` chains 0, 1
     - 2,177, 2,175
   * - 10, 11
     - ``clk``
     - 379, 379
     - ``u_shard5`` chains 0, 1
     - 2,321, 2,320
   * - 12, 13
     - ``clk``
     - 307, 306
     - ``u_shard6`` chains 0, 1
     - 2,249, 2,247
   * - 14, 15
     - ``clk``
     - 42, 41
     - ``u_shard7`` chains 0, 1
     - 1,984, 1,982
   * - 16
     - ``pclk``
     - 50
     - nothing
     - 50

The top register counts include the register that ends each chain.

Kit set-up
----------

The flow reads the ASAP7 platform through a copy at build/kit/asap7, from which the withdrawn macro ``fakeram_256x128`` is removed by scripts/kit_setup.sh. The script does the following:

- It mirrors ``$FLOW_HOME/platforms/asap7`` and links every file except those whose name contains ``fakeram_256x128``.
- It rewrites every text file that names the macro (a list or a configuration) without the lines that name it.
- It fails if any file of the copy, compressed Liberty and GDS included, still names the macro.
- It replaces an existing copy only when the contents differ, to avoid disturbing runs that read it.

It is run by ``make kit``, with ``FLOW_HOME`` set to the directory that holds platforms/asap7. Every flow step depends on it, and it runs again when the script or ``FLOW_HOME`` changes. ``make check-withdrawn`` confirms that no netlist of either level contains ``fakeram_256x128``, and it found none in the synthesized, scan and final netlists of either level in rebuild-4. Chip-level runs that read the block should read the platform through the same copy.

Typical-only SRAM views
-----------------------

``fakeram_256x64`` has a typical timing view only. The constraints of both levels derate its cell delays by 10% (0.90 early, 1.10 late) in every corner, where the kit's cells take 5%, and the partition's SS, TT and FF timing views are written from its routed database with that view. Every slack or delay on a path through a macro is therefore an estimate, at both levels and in the chip. The key, code and APB ports start and end at the top's own registers (implementation plan, section Hit path), and their budgets include no macro arc. The power and IR-drop figures are estimates as well, because each macro's draw is an assumed 2.0 mW.

Open items
----------

The following stay open as limits or weaknesses of the block, not as misses:

- The partition inputs' slew margin depends on the top's routing. In release 1.0, partition 1's ``key_data[29]`` came within 0.55 ps of the partition views' 80 ps limit, behind a BUFx24 driver that the routed ECO could not size further. In rebuild-4 the closest input keeps 8.35 ps (section Port budgets), but another route of the top can bring a pin near the limit again. A repeater nearer the partition pin would give it room.
- The scan stitch ends chains 2 and 3 on registers of the reply crossbar's late clock group, which the top's sign-off configuration lists as an offset (section Port budgets). Keeping the designed groups off the chain ends would remove the exception and needs a new top placement.
- Every slack through a macro path is an estimate (section Typical-only SRAM views).
- The ``clk`` insertion delay, 461.0 to 520.8 ps at SS, is over the implementation plan's 350 ps target and within the top's own 570 ps target. The chip's clock advance must match the mean arrivals of section Clocks.
- The sign-off deck ran on 291 of the top's 1,452 windows, drawn by its seed; the other windows were not run.
- The orientations and the origin grid, the connection of the chip grid to the M9 pins and routing over the block have not been tried in a chip floorplan.

Sources and checks
------------------

For this version of the notes, the following were read: runs/release-1.0.rst, the implementation plan (section Clock trees), the top's sign-off configuration (signoff/springbok_denc.toml) and the messages of commits 0ac8ef3 and ef1c073, the sign-off command's description of its timing checks, scripts/clock_tree.tcl, and the output of rebuild-4's targets below.

The figures come from the following targets, all run on the final databases of rebuild-4 in its clone:

- ``make integration-figures`` gave the outline, grid, routing layers, pins, lane windows, spine, origin grid, mirror offset, supply shapes and straps, row clearances, register counts and scan chain lengths. Against release 1.0, of the figures quoted here only the scan chains' top segments differ.
- ``make check-clock-tree`` at SS and FF gave the insertion delays, the designed groups and the partitions' balance, and the partition's own tree.
- The top's sign-off runs gave power, IR drop, the mean clock arrivals, the port figures and slack. The partition's sign-off figures are those of release 1.0.
- ``make check-flat-timing``, ``make check-scan-shard``, ``make check-scan-top`` and ``make check-withdrawn`` gave the flat timing, scan shift and withdrawn-macro results.
- ``make views`` and ``make check-views`` gave the hand-off views and their agreement with each other and with routed timing (section Kit set-up names how the kit copy is made).

The following were not checked. The orientations and the origin grid were derived from the measured pin and strap positions and the kit's tracks, and have not been tried in a chip floorplan. Neither way of joining the M9 pins has been tried, and routing over the block was not examined. The sections on resets, port budgets and kit set-up were not measured again, and follow the constraints and scripts that they name.
