Sefton-CCLM specification
=========================

Sefton-CCLM is the chroma search of a 4K60 VVC intra encoder. For every 16x16 chroma block it fits the CCLM, CCLM-left and CCLM-top models of ITU-T H.266 from reconstructed luma and the reconstructed neighbours, scores each model by Hadamard SATD against the original Cb and Cr, and runs the winner through a 16-point DCT-II, scalar quantization, the inverse transform and reconstruction. It returns quantized coefficients, reconstructed chroma and one result word per block. The process is ASAP7 and the core clock is 1.1 GHz.

The RTL of both levels and its testbenches exist, and the lane's latencies given here are measured on them. The RTL is frozen at commit ced6ddb, whose changes (the top's scan end registers and one reset register per lane) were the last that the first full pass called for. From then on an RTL change needs a reason from a report, a review or a failing test. Four changes have been made since:

* cbc3184: the memory collision assertion is in the register-file wrappers, for failing gate-level runs.
* 4be46f7: a stage register for each lane in front of the above-line arbiter, for the setup miss of the placed and routed top (design review, row F13).
* 6e1ab4e: the result port's handshake and the clear are registered before the dispatcher's BLOCKS and PICTURES counters, for their setup miss after the top's tree stage (design review, row F15).
* 0545a8d: the dispatcher decides a picture join from whichever input shows the next block first, keeps the later rows of a joined picture, and the output streams' ``first`` and ``last`` fall with ``valid`` in a core reset, each for a failing run of the top testbench.

The lane's outline is fixed at 135.54 x 248.67 um. The lane synthesizes to about four times its planned size, which stays open. What is seen at the ports and registers, and the rules on the sources, are specified in the interface specification.

Levels
------

The design has two levels. The top level contains four copies of one hardened lane partition, the spine that connects them to the south edge, and the above-line memory.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 12 18 32

   * - level
     - module
     - copies
     - cells planned
     - cells synthesized
     - macros
   * - top
     - ``sefton_cclm``
     - 1
     - 12,000 own
     - about 34,200 own
     - one ``fakeram7_2048x39`` (above-line memory)
   * - partition
     - ``cclm_lane``
     - 4, ``u_lane0`` to ``u_lane3``
     - 26,000 each
     - about 106,600 each (15,900 um2)
     - five ``fakeregfile_64x64``, two ``fakeregfile_128x64``

The design was planned at about 116,000 cells and has 29 macros. The lane is instantiated four times without parameter overrides, and one abstract serves all four placements.

The transform takes about 69,600 of the lane's cells, after a rework that took it from 94,700 (run lane-size). Four passes at four samples per cycle need about 230 adders in every cycle and about 6,900 flops of state, plus the corner turns, which a lane of 26,000 cells cannot hold. The lane is 37% over the limit of 78,000 cells. In the top, the collector's eight-entry queues for each lane and output stream take about 7,840 flops of the 34,200 cells. Both overruns are open (design review, row F6).

The sizing parameter is ``SCORE_WIDTH`` in the package ``cclm_pkg``, the number of samples scored per cycle. It is 4, at which a pair takes 597 cycles on average. At 2 the scorer reads half a memory word per cycle and a pair takes about 1,112 cycles. At 8 it scores Cb and Cr side by side at four samples each and shares the luma read, since one 64-bit word holds at most six 10-bit samples of one component. A pair then takes about 476 cycles in a lane alone. At the top the four lanes share the luma input, which carries one beat a cycle and 128 beats a block, so with every lane busy a pair takes at least 512 cycles there. The plan was to choose the width whose cell count comes nearest 26,000 per lane, but the transform alone exceeds that budget, so the rule cannot decide the width until the budget is settled.

Top-level units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - ``cclm_io_regs``
     - south-edge registers on every stream bit, with a registered ready (skid buffer)
   * - ``cclm_dispatch``
     - dispatch order, block descriptors, picture queue, credit counters for each lane
   * - ``cclm_station``
     - one spine pipeline stage, registered in both directions (a south and a north station)
   * - ``cclm_collect``
     - one for each output stream, which keeps a queue of ``OUT_CREDITS`` entries for each lane and sends the lane outputs on in dispatch order
   * - ``cclm_above_line``
     - above-line memory with its SECDED code, a request queue and a stage register for each lane, and the four-lane arbiter
   * - ``cclm_axi_regs``
     - AXI4-Lite registers, the only logic on ``aclk``
   * - ``cclm_latency_check``
     - assertion of the spine latency on every inbound and outbound path, removed by synthesis
   * - ``cclm_reset_sync``, ``cclm_clock_gate``, ``cclm_ram2048x39``, ``cclm_fifo``
     - wrappers for the synchronizers, clock gates and the memory macro, and the queue used throughout

Lane units
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - ``cclm_lane_ports``
     - port registers on every stream, credit and above-line port of the lane, credit counters
   * - ``cclm_lane_ctrl``
     - block sequencer, ping-pong selection, schedule of one pair
   * - ``cclm_downsample``
     - luma downsampling filter, writes the luma ping-pong, the 1-2-1 line filter and the loading of the original chroma
   * - ``cclm_neighbor``
     - neighbour store of the CTU, above-line requests, bypass of reconstructed samples
   * - ``cclm_fit``
     - sample selection, minimum and maximum pairs and the normalized division, one datapath shared by the three models (one model per cycle) for both components
   * - ``cclm_score``
     - prediction, residual, Hadamard SATD at ``SCORE_WIDTH`` samples per cycle, mode decision
   * - ``cclm_transform``
     - forward DCT, quantization, dequantization and inverse DCT, with one engine for each pass (``cclm_dct16`` twice, ``cclm_idct16`` twice), ``cclm_quant``, ``cclm_dequant`` and two corner turns (``cclm_corner_turn``) in front of the transpose buffers
   * - ``cclm_recon``
     - prediction plus residual with clipping, to the outputs and the neighbour store
   * - ``cclm_rf64x64``, ``cclm_rf128x64``, ``cclm_clock_gate``
     - wrappers

.. list-table::
   :header-rows: 1
   :widths: 25 22 53

   * - memory
     - macro
     - contents
   * - luma ping, luma pong
     - ``fakeregfile_64x64``
     - downsampled luma of one block each
   * - Cb original, Cr original
     - ``fakeregfile_128x64``
     - original chroma of two blocks each, one word per chroma beat
   * - neighbours
     - ``fakeregfile_64x64``
     - the template positions of the CTU that a selection can pick (downsampled luma, Cb, Cr), the line filter values, and the luma column left of each block row as 64 sums of row pairs, four to a word
   * - transpose A
     - ``fakeregfile_64x64``
     - 16x16 values at 16 bits between the forward horizontal and vertical passes
   * - transpose B
     - ``fakeregfile_64x64``
     - 16x16 values at 16 bits between the inverse vertical and horizontal passes

Every macro is behind a wrapper, and read data of a macro is registered in a flop before use. The macros have a typical view only, so their timing carries the 10% derate that sign-off applies to such views, and every figure that rests on them is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 60

   * - clock
     - period
     - relation
   * - ``clk``
     - 909 ps
     - core clock of the top and the lanes
   * - ``aclk``
     - 1818 ps
     - AXI4-Lite clock, ``clk`` divided by two, rising edges within 20 ps of ``clk``'s at the ports

``aclk`` is written in the constraints as a clock generated from ``clk`` by division by two, at the port ``aclk``. Paths between the two domains are ordinary synchronous paths and carry no synchronizer. AXI ports are timed against ``aclk``. A one-cycle ``clk`` strobe would be seen by ``aclk`` logic twice or not at all, so commands cross to the core as toggles that the core compares with its own copy, and events are counted in the core and read by AXI as stable totals.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 909 ps, ``aclk`` 1818 ps
     - ``scan_en`` = 0
   * - ``scan_shift``
     - ``clk`` and ``aclk`` at 10 ns
     - ``scan_en`` = 1, ``rst_n`` = 1, ``axi_rst_n`` = 1

Setup is checked at SS, 0.63 V, 100 C with maximum RC, and hold at SS and FF, with 25 ps setup and 8 ps hold uncertainty and 5% OCV on cells and nets.

Resets
------

There are two resets, each active low and each in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - port
     - domain
     - clears
   * - ``rst_n``
     - ``clk``
     - dispatcher, picture queue, stations, collector, above-line queues, stage registers and arbiter, counters and status, the lanes, and the stream ports. Blocks in flight and above-line requests not yet performed are dropped.
   * - ``axi_rst_n``
     - ``aclk``
     - the AXI4-Lite registers and their handshake state. Pictures already started run on their captured settings.

Each reset pin is sampled by a two-flop synchronizer (``cclm_reset_sync``) clocked in its own domain. The synchronizer flops have no asynchronous clear, so both the assertion and the release of the reset reach the logic on a clock edge, and no flop of a running domain can capture a reset edge that arrives between edges. ASAP7 scan flops have no reset pin, so every other flop has a synchronous reset or none. The data flops of a pipeline carry no reset, and its valid and state flops do.

The synchronized core reset drives the south-edge stream registers and the AXI side's view of the core. The top's core units (dispatcher, stations, collectors, above-line memory) take it one cycle later from a second register (``core_rst_n``), so that an AXI access whose ready rose just before the reset still completes on values from before it. The lanes take their ``rst_n`` port from a spine reset register fed by ``core_rst_n`` and use it without a further register. A lane therefore enters and leaves reset one cycle after the top's core units and two cycles after the stream registers. No transfer can reach a lane still in reset, because a beat accepted at the south edge takes at least four cycles to reach a lane port register, and the dispatcher holds a picture's first beat until its START has been taken.

While either domain is in reset, the ports of that domain accept no transfer. The core-side AXI registers are held off during a core reset, as the interface specification describes. Neither reset produces a command. While either reset is active, and for two ``clk`` cycles after it ends, the core's copy of each command toggle follows the live toggle and command detection is suppressed. The state of the AXI reset is passed to the core for this purpose.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset is long enough when its last flop has entered reset and everything launched before the reset has landed in logic that is still in reset. The core reset must therefore cover the synchronizer, the distribution to the lanes, the lane's own pipelines and the credit loops of the lane links.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - core reset
     - ``clk`` cycles
   * - the pin meets the first synchronizer flop (a pulse can lose one cycle there)
     - 1
   * - two-flop synchronizer
     - 2
   * - core reset register (``core_rst_n``) and spine reset register
     - 2
   * - lane pipelines, one cycle to clear the valid and state flops and one for a macro access already launched (planned)
     - 2
   * - credit loops, a beat or credit pulse launched just before its unit entered reset lands within the 8-cycle loop of a lane link
     - 8
   * - total
     - 15

The minimum core reset is 16 ``clk`` cycles, which leaves one cycle of margin. The plan had placed the second register of this row at the lane's port. In the RTL it stands before the top's core units instead, so the count and the margin are unchanged. The lane pipelines row is still an estimate.

The AXI reset must cover its synchronizer and the command toggles, so that the core sees the toggles at their reset value before the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - AXI reset
     - ``aclk`` cycles
   * - the pin meets the first synchronizer flop
     - 1
   * - two-flop synchronizer
     - 2
   * - registers, handshake state and command toggles take their reset values
     - 1
   * - the core registers the AXI reset state and loads its toggle copies from the settled toggles
     - 1
   * - total
     - 5

The minimum AXI reset is 8 ``aclk`` cycles (16 ``clk`` cycles), which leaves three cycles of margin. The two resets can be asserted and released in any order relative to each other.

Data flow
---------

Geometry
~~~~~~~~

Video is 4:2:0 with 10-bit samples. A CTU is 128x128 luma (64x64 chroma). The unit of work is one block of 32x32 luma and the collocated 16x16 Cb and Cr, so a CTU holds 16 blocks. Blocks in a CTU follow z-scan order. Block index ``b`` (0 to 15) lies at block column ``bx = b[0] | b[2] << 1`` and block row ``by = b[1] | b[3] << 1``. Transforms are capped at 32 luma, so no block is split further.

Picture width ``W`` and height ``H`` are multiples of 32 luma, with ``W`` up to 3,840 and ``H`` up to 4,096. A picture has ``nx = ceil(W / 128)`` CTU columns and ``ny = ceil(H / 128)`` CTU rows. A block is sent only if it lies inside the picture, so a partial CTU at the right or bottom edge sends only its inside blocks, in z-scan order. A picture whose height is not a multiple of 32 is padded by the luma pipeline, and its padded blocks are processed like any other.

Each block arrives as 128 luma beats and 64 chroma beats and leaves as 64 coefficient beats, 64 reconstructed chroma beats and one result beat. At the target of 640 cycles per pair with four lanes busy, the luma input carries 0.8 beats per cycle, the chroma input, coefficient and reconstruction outputs 0.4, and the result output 0.006. At the measured 597 cycles these become 0.86, 0.43 and 0.007.

Dispatch order
~~~~~~~~~~~~~~

CTU row ``r`` of a picture is processed by lane ``r mod 4``. Time is counted in steps, and a CTU row takes one CTU per step, so CTU column ``c`` of a row that starts in step ``start`` is processed in step ``start + c``. Each row starts at least two steps after the row above it, so the row above has written every neighbour that a block reads, including the above-right CTU. Row 0 of a picture is scheduled as the row below the previous picture's last row, with the same two-step lag. A row also waits until its lane has finished its previous row, which may belong to the previous picture.

The order below is exact. The dispatcher, the sources and the reference model all produce it.

.. code-block:: text

   # schedule: rows are numbered globally in arrival order
   previous = none                       # start of the previous row
   lane_end[0..3] = 0                    # first free step of each lane
   for each picture q:
       nx = ceil(W / 128)
       ny = ceil(H / 128)
       for r in 0 .. ny - 1:
           lane = r mod 4
           start = 0 if previous is none else previous + 2
           start = max(start, lane_end[lane])
           if r == 0 and q has two predecessors since reset:
               start = max(start, last_step(q - 2) + 1)
           if r == 0 and q was deferred:
               start = max(start, last_step(q - 1) + 1)
           lane_end[lane] = start + nx
           previous = start

   # emission
   for s = 0, 1, 2, ...:
       for k in 0 .. 15:
           for each row with start <= s < start + nx, oldest row first:
               c = s - start
               if block k of CTU c lies inside its picture:
                   emit block k of CTU (r, c)

``last_step(q)`` is the last step in which picture ``q`` has a block. Steps in which nothing is emitted are skipped, so only the relative order matters. The term on ``last_step(q - 2)`` keeps at most two pictures in the schedule at any step, which the two-entry picture queue requires. Without it a wide picture followed by two short, narrow ones would put three pictures in the schedule (for example 1024x512, 384x256 and 128x128, where the third starts in step 12 and the first ends in step 13), and the third picture's START could never be accepted.

The dispatcher knows the next picture only once its settings have been taken by START and its first beat has arrived. Where the order places block 0 of picture ``q + 1`` while blocks of ``q`` remain, the dispatcher looks at the first beat of the next block, on whichever input shows it first, or on luma when both do in the same cycle. If that beat carries ``first``, picture ``q + 1`` joins the schedule there, and the dispatcher holds that beat until the picture's START has been taken. If it does not, ``q + 1`` is deferred. The rest of ``q`` is then sent without it, and ``q + 1`` starts in the step after the last step of ``q``. Where no blocks of ``q`` remain, the next beat must carry ``first`` in any case.

The order interleaves the active rows block by block within a step, so every lane with work receives one block in each round of ``k``.

Worked cases:

* A 640x512 picture has 5 CTU columns and 4 rows. Rows 0 to 3 start in steps 0, 2, 4 and 6 and end in steps 4, 6, 8 and 10. In step 2 the order runs block 0 of row 0 CTU 2, block 0 of row 1 CTU 0, block 1 of row 0 CTU 2, and so on. Row 0 of a following picture starts in step 8 (two steps after row 3, and lane 0 has been free since step 5), so it overwrites the above line of CTU ``c`` in step ``8 + c``, two steps after row 3 read it.
* A 3840x2160 picture is sent as 3840x2176, 30 CTU columns and 17 rows. Rows 0 to 3 start in steps 0, 2, 4 and 6, row 4 waits for lane 0 until step 30, and row 16 starts in step 120. The picture ends in step 149, and row 0 of the next picture starts in step 150, because row 16 occupies lane 0 until then.
* A picture one CTU wide runs one row at a time (rows in steps 0, 2, 4, and so on), and the steps between them are skipped.

Outputs leave in the same order as the blocks were dispatched.

Above-line ordering
~~~~~~~~~~~~~~~~~~~

A block in the top block row of its CTU reads its top template from the above-line memory, which the row above wrote. The two-step lag separates the two in dispatch order but not in time, because a lane whose outputs are held back can fall behind the lane below it. Two rules keep every read behind the writes that it depends on:

* A lane sends a block's result beat only after every above-line write of that block has left its queue in the top. The lane waits for all four ``above_req_credit`` credits to return, for every block, whether or not it writes the line.
* The dispatcher sends the first beat of a block with ``top_from_line`` in step ``s`` only after the result beats of every block dispatched in steps up to ``s - 2`` have left the collector. For z-index 5, whose above-right block lies in the next CTU, the condition extends to step ``s - 1``.

The row above writes CTU ``c`` in step ``start + c`` of its own row, which is at most ``s - 2``, and CTU ``c + 1`` at most in ``s - 1``. In steady state those results left thousands of cycles earlier, so the rule costs nothing, and it costs only pipeline drain in pictures one CTU wide.

A credit returns when the write moves from the lane's queue into its stage register, not when the write is performed. The arbiter serves a waiting stage within four cycles, so the write is in the memory's input registers at most five cycles after the cycle in which it left the queue. A read that depends on it comes later. The credit reaches the lane one cycle after it leaves the queue, the result beat follows it, passes the outbound spine and the collector and is counted by the dispatcher, and only then can the reading block's first beat pass the inbound spine and the reading lane send a read through its own queue and stage. Even through lane 0 or 2 with no wait anywhere, that read reaches the memory's input registers at least eight cycles after the write. A lane overwrites the entries of a CTU only after it has read them itself, and the first row of the next picture writes them only two steps after the last row of the previous picture read them. That read is complete before the writer's block is dispatched, because the reader's lane must score its block before it can take the blocks that precede the writer's in dispatch order.

The row tag in each entry checks these rules. A lane sends its own row tag in ``above_req_data[31:30]`` of each read. The top compares it with the tag of the stored entry, returns a mismatch as poison and counts it in ORDER_ERRORS. The lane's logic does not check the tag and acts on the poison flag only, although an assertion in the lane checks the tag of every clean response in simulation.

Spine
~~~~~

The spine carries every stream between the south edge and the lanes through registers only. Inbound luma and chroma are broadcast up the spine on one bus each, with a valid for each lane. The south station serves lanes 0 and 2 and the north station lanes 1 and 3. Outbound, each lane has its own bus through the stations to its queue in the collector. The links to the lanes use credits in both directions instead of ready, so no handshake crosses the spine combinationally.

The plan had the two lanes of a pair share one outbound bus below a merge station, granted in dispatch order. A shared bus needs a queue above the merge point, because the lane that is not granted must hold its beats there, but the collector's queues stand at the south edge. Separate buses avoid the queue and carry about 245 more wires across the above-line memory (design review, row F7).

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - cycle
     - inbound, lanes 1 and 3
     - inbound, lanes 0 and 2
     - outbound, lanes 1 and 3
     - outbound, lanes 0 and 2
   * - 1
     - south-edge input register
     - south-edge input register
     - lane port register
     - lane port register
   * - 2
     - dispatcher output register
     - dispatcher output register
     - north station
     - south station
   * - 3
     - south station
     - south station
     - south station
     - collector queue
   * - 4
     - north station
     - lane port register
     - collector queue
     - south-edge output register
   * - 5
     - lane port register
     -
     - south-edge output register
     -

Counting the first register's own cycle, the latency is four cycles for lanes 0 and 2 and five for lanes 1 and 3, in each direction. Both meet the limit of five cycles in the project's requirements. Equalizing the lanes would cost about 690 flops and is not done. Assertions in the top RTL (``cclm_latency_check``) hold every inbound and outbound path to the limit in simulation.

A credit loop takes eight cycles for lanes 1 and 3: three registers from the dispatcher to the lane port register, two cycles in the lane to free the entry and register the credit, and three registers back. Lanes 0 and 2 pass one station fewer in each direction and close the loop in six. The dispatcher holds eight credits for each lane's luma and chroma input buffers (``LUMA_CREDITS``, ``CHROMA_CREDITS``), and the collector keeps an eight-entry queue for each lane and output stream (``OUT_CREDITS``), so one beat per cycle is sustained on every link. A lane without output credit holds its output and stalls its transform, so backpressure at a south-edge output reaches every lane without loss. Above-line requests use four credits (``ABOVE_CREDITS``) because the memory port is shared by four lanes.

Above-line requests do not pass the stations. Each lane's requests wait in a queue of ``ABOVE_CREDITS`` entries beside the lane's station and then in a stage register of the lane's own, which also holds the request's SECDED code. The queues of lanes 0 and 2 are placed south of the memory and those of lanes 1 and 3 north of it, and the memory's input pins are at its north end. The arbiter sees all four queues, so a path from a queue through the arbiter to the memory's input registers crossed the memory, on its way to the arbiter or back, within one cycle (design review, row F13). A queue moves its head into the stage when the stage is empty or is granted in that cycle, and the lane's credit is returned then. A queue therefore never holds more entries than its lane has credits, and the stage adds one entry beyond them. The arbiter chooses a cycle ahead, in rotating priority starting after the lane served last, among the stages that will hold a request, and registers its one-hot grant. Only the stage registers and the grant register feed the multiplexer into the memory's input registers. One request is performed per cycle, and a lane alone is served in every cycle.

The stage leaves the credit's latency as it was and adds one cycle to a read's response, as the interface specification gives at the lane's port. A lane starts the template fill of a block, with its above-line reads, once the scoring of the block before has started, and that block's decision or reconstruction comes several hundred cycles later. The extra cycle therefore changes neither the pair time nor the reconstruction-to-fit loop, which does not involve the above-line memory. The top testbench's pair figures are the same with and without the stage.

CCLM arithmetic
---------------

The lane computes the following, bit-exact with the reference model. The chroma block is always 16x16 and the chroma sample position is not vertically shifted. Shifts to the right are arithmetic, and ``clip(v, lo, hi)`` limits ``v`` to the range.

Downsampling
~~~~~~~~~~~~

The downsampled luma of the block is::

   pDsY[x][y] = (pY[2x-1][2y] + pY[2x-1][2y+1] + 2*pY[2x][2y] + 2*pY[2x][2y+1]
                 + pY[2x+1][2y] + pY[2x+1][2y+1] + 4) >> 3

``pY[-1][*]`` is the reconstructed luma column left of the block when ``availL`` is set, and ``pY[0][*]`` otherwise (padding). The left column belongs to an earlier block of the lane. The filter uses its two samples of a row pair with equal weight, so the neighbour store keeps that column for each block row of the CTU as sums of row pairs, ``pY[-1][2y] + pY[-1][2y+1]``.

The left template sample at chroma (-1, y) is ``pDsY`` of column 15 of the left block, computed by that block with its own left tap. Inside a CTU, the top template sample at (x, -1) is ``pDsY`` of row 15 of the block above.

At a CTU row boundary H.266 filters only the nearest luma row, with weights 1-2-1 (ITU-T H.266, clause on the specification of the INTRA_LT_CCLM, INTRA_L_CCLM and INTRA_T_CCLM intra prediction mode). A block with ``write_line`` therefore stores, for each of its 16 chroma columns, ::

   line[x] = (pY[2x-1][31] + 2*pY[2x][31] + pY[2x+1][31] + 2) >> 2

taken on its own last luma row, with ``pY[-1][31]`` from its left tap when ``availL`` is set and ``pY[0][31]`` otherwise. It stores the value with the reconstructed Cb and Cr of its chroma row 15. The block below reads these as its top template. The ordinary two-row filter would give a different slope and offset from the decoder's, and the reconstructed chroma would drift in every CTU row after the first.

Sample selection
~~~~~~~~~~~~~~~~

The number of template samples on each side is:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - model
     - top (numSampT)
     - left (numSampL)
   * - CCLM (mode 0)
     - 16 if ``availT``, else 0
     - 16 if ``availL``, else 0
   * - CCLM-left (mode 1)
     - 0
     - 16 + (16 if ``availBL``) if ``availL``, else 0
   * - CCLM-top (mode 2)
     - 16 + (16 if ``availTR``) if ``availT``, else 0
     - 0

``numIs4N`` is 0 for mode 0 with both ``availT`` and ``availL``, and 1 otherwise. On each side with ``numSamp`` above 0, the picked positions are ``startPos + i * pickStep`` for ``i < cnt``, with ``startPos = numSamp >> (2 + numIs4N)``, ``pickStep = max(1, numSamp >> (1 + numIs4N))`` and ``cnt = min(numSamp, (1 + numIs4N) << 1)``. The picks of the top come first, then those of the left, giving four samples. For example, mode 0 with both sides picks top 4 and 12 and left 4 and 12, a side of 16 alone gives 2, 6, 10 and 14, and a side of 32 gives 4, 12, 20 and 28. The formula is authoritative. A template therefore needs positions 2, 4, 6, 10, 12 and 14 of a neighbouring block edge only, and positions 4 and 12 of an above-right or below-left block. The luma picks are shared by Cb and Cr.

A model with no samples on either side predicts 512 everywhere (``a = 0``, ``k = 0``, ``b = 512``).

Minimum and maximum
~~~~~~~~~~~~~~~~~~~

With ``minGrp = {0, 2}`` and ``maxGrp = {1, 3}`` over the four picks:

1. if ``Y[minGrp[0]] > Y[minGrp[1]]``, swap ``minGrp[0]`` and ``minGrp[1]``
2. if ``Y[maxGrp[0]] > Y[maxGrp[1]]``, swap ``maxGrp[0]`` and ``maxGrp[1]``
3. if ``Y[minGrp[0]] > Y[maxGrp[1]]``, swap the groups
4. if ``Y[minGrp[1]] > Y[maxGrp[0]]``, swap ``minGrp[1]`` and ``maxGrp[0]``

Then ``maxY = (Y[maxGrp[0]] + Y[maxGrp[1]] + 1) >> 1``, and ``maxC``, ``minY`` and ``minC`` are formed in the same way.

Normalized division
~~~~~~~~~~~~~~~~~~~

With ``diff = maxY - minY``:

* If ``diff`` is 0, then ``a = 0``, ``k = 0`` and ``b = minC``.
* Otherwise, with ``diffC = maxC - minC``::

     x = floor(log2(diff))
     normDiff = ((diff << 4) >> x) & 15
     x = x + (normDiff != 0)
     y = |diffC| > 0 ? floor(log2(|diffC|)) + 1 : 0
     a = (diffC * (divSigTable[normDiff] | 8) + ((1 << y) >> 1)) >> y
     if 3 + x - y < 1:  k = 1, a = sign(a) * 15
     else:              k = 3 + x - y
     b = minC - ((a * minY) >> k)

  with ``divSigTable = {0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0}``.

``a`` lies in -15 to 15, ``k`` in 0 to 13, and ``b`` fits 17 bits signed. Each component has its own ``a``, ``k`` and ``b``.

Prediction and SATD
~~~~~~~~~~~~~~~~~~~

The prediction is ``pred = clip(((pDsY * a) >> k) + b, 0, 1023)`` and the residual is ``original - pred`` (11 bits signed). The block is scored in 16 4x4 sub-blocks for each component. With ``H`` the 4x4 Hadamard matrix in natural order (rows ``1 1 1 1``, ``1 -1 1 -1``, ``1 1 -1 -1``, ``1 -1 -1 1``), the sub-block cost is ``(sum |H r H^T| + 1) >> 1``. A model's cost is the sum over both components, at most 4,190,208, in 24 bits.

Decision and poison
~~~~~~~~~~~~~~~~~~~

A model that picks any poisoned sample gets the cost 0xFFFFFF, which no clean model can reach. The winner is the model of minimum cost, with ties going to the lower mode number. CCLM-left reads only the lane's own neighbour store and is always clean, so a clean winner always exists. The result's error bit is set when poison disqualified at least one model of the block.

Transform and quantization
~~~~~~~~~~~~~~~~~~~~~~~~~~

``T`` is the 16-point DCT-II matrix of ITU-T H.266 (clause on the transformation process, ``transMatrix`` for 16 points), whose row 1 is ``90 87 80 70 57 43 25 9 -9 -25 -43 -57 -70 -80 -87 -90``. For each component of the winner::

   t[y][u] = (sum_n T[u][n] * r[y][n] + 16) >> 5
   c[v][u] = clip((sum_y T[v][y] * t[y][u] + 512) >> 10, -32768, 32767)

The quantizer is the encoder's own and is not normative. With ``scale = {26214, 23302, 20560, 18396, 16384, 14564}[qp mod 6]``, ``qbits = 15 + qp / 6`` and ``add = (171 << qbits) >> 9``::

   level = sign(c) * min(32767, (|c| * scale + add) >> qbits)

``level`` is the coefficient output.

Inverse and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~

Dequantization and the inverse follow ITU-T H.266 (clauses on the scaling process for transform coefficients and on the transformation process) with a flat scaling list::

   d[v][u]  = clip((((level * 16 * {40, 45, 51, 57, 64, 72}[qp mod 6]) << (qp / 6)) + 256) >> 9, -32768, 32767)
   e[y][u]  = clip((sum_v T[v][y] * d[v][u] + 64) >> 7, -32768, 32767)
   rr[y][x] = (sum_u T[u][x] * e[y][u] + 512) >> 10
   rec      = clip(pred + rr, 0, 1023)

The reconstructed samples go to the reconstruction output and to the neighbour store, and the bottom row of a block with ``write_line`` goes to the above-line memory.

Lane schedule
-------------

A lane runs one pair through fit, scoring, decision, transform and reconstruction. The next block's fit needs samples that this block reconstructs, so the pair time is a loop from one fit to the next. Downsampling and loading of the original chroma overlap the previous block, since 128 luma beats and 64 chroma beats take at most 128 cycles.

Transform
~~~~~~~~~

Each of the four passes has its own 16-point engine at four values per cycle, so a component crosses a pass in 64 cycles and Cr follows Cb through each engine. Corner turn A and transpose A stand between the forward horizontal and vertical passes. The quantizer and the dequantizer follow the forward vertical pass, and corner turn B and transpose B stand between the inverse vertical and horizontal passes. The strip addresses in a transpose alternate between two layouts from one block to the next, so that each block is written into the words that the reader of the block before has just read.

The final pass of each component emits first the rows that the next block in z-scan can pick. Row 15 comes first when the next block takes its top or top-right template from this block, and rows 2, 4, 6, 10, 12 and 14 (the right column) come first otherwise. The remaining rows follow in ascending order.

The transform's own testbench (``tb/cclm_transform_tb.sv``) measures the following against the model's vectors.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - interval
     - cycles
   * - first residual beat to first coefficient beat
     - 85
   * - first residual beat to first inverse residual beat of Cb
     - 165
   * - first residual beat of Cr to its first inverse residual beat, right column first
     - 171
   * - the same, row 15 first
     - 172
   * - one pair, sustained back to back
     - 141.7

A pair back to back would ideally take 128 cycles. When two consecutive blocks use different final-pass orders, the writer of transpose B waits for the reader of the block before, which accounts for the difference.

Per-pair loop
~~~~~~~~~~~~~

The loop below is measured on the lane RTL with the real transform, in steady state at ``SCORE_WIDTH`` = 4. Reconstruction adds seven cycles from a transform beat to its output, and these are included in the three rows that follow the first. The first row follows the transform's latencies above, which the engines' rework moved three cycles later, while the other rows were measured before that rework, which did not touch their units.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - stage
     - cycles
   * - start of residual generation to the transform's first final-pass beat
     - 174 to 177
   * - first final-pass beat to the last template sample that the next block needs, with row 15 first
     - 10
   * - the same, when only rows 4 and 12 are needed
     - 26
   * - the same, right column (rows 2 to 14)
     - 30
   * - that sample to the last of the three models
     - 12
   * - scoring, three models by two components by 256 samples at 4 per cycle
     - 384
   * - drain of the scorer to the decision
     - 14
   * - pair
     - 597 to 614

A pair takes 599.8 cycles on average in the sustained workload run of the lane testbench and 602.7 in that of the top testbench, against the target of 640 cycles. The top figure is that of the slowest lane while all four lanes share the input streams. At ``SCORE_WIDTH`` = 2 and 8 a pair was measured at 1,111.9 and 476.5 cycles before the transform's rework (run lane-width).

Reconstruction-to-fit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop from a reconstructed sample to the model fit that uses it is limited to 13 cycles. The reconstructed sample is written to the neighbour store and bypassed into the template register in the same cycle, so the loop does not wait for a macro read.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - stage
     - cycles
   * - neighbour write with bypass into the template register
     - 1
   * - sample selection
     - 1
   * - minimum and maximum pairs, with the averages folded into the second cycle
     - 2
   * - differences
     - 1
   * - normalized division
     - 3
   * - slope multiply
     - 1
   * - offset ``b``
     - 1
   * - the second and third model, because the three models share one fit datapath
     - 2
   * - total, one cycle spare
     - 12

The loop is counted from the cycle in which the sample that completes a template leaves ``cclm_recon`` to the cycle in which the ``a``, ``k`` and ``b`` of the last of the three models are registered. Assertions in the lane RTL, one for each component, hold it to 13 cycles in simulation, and ``scripts/check_latency.py`` counts the register stages on the netlist (10 stages and the two cycles of the shared datapath).

Floorplan
---------

The top is a rectangle near 1.7:1 with a vertical spine. The lanes stand two on each side of the spine, with every lane port on the spine edge. The east pair is mirrored (``MY``) from the west pair (``R0``). Every wide interface and the AXI port leave the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - region
     - x (um)
     - y (um)
     - contents
   * - south band
     - 0 to 329.1
     - 0 to 30
     - pins, ``cclm_io_regs``, dispatcher, collector, AXI registers
   * - west lanes
     - 0 to 135.5
     - 30 to 278.7, 288.7 to 537.3
     - ``u_lane0`` (south), ``u_lane1`` (north), ``R0``
   * - spine
     - 135.5 to 193.6
     - 30 to 539.5
     - stations, above-line memory and arbiter
   * - east lanes
     - 193.6 to 329.1
     - 30 to 278.7, 288.7 to 537.3
     - ``u_lane2`` (south), ``u_lane3`` (north), ``MY``

The coordinates follow from the lane's outline of 135.54 x 248.67 um, which is fixed at RTL freeze, and a spine of 58 um, whose strips beside the above-line memory are wide enough for rows (review row F16). The outline is 329.1 x 539.5 um, a ratio of 1.64.

Lane
~~~~

The plan's lane was 72 x 140 um, for 26,000 cells at an average of 0.143 um2 each and seven macros of 1,732 um2 in all (5 x 234.1 + 2 x 280.9) at 54% utilization. Utilization is measured on the routed lane (standard cells with scan, clock tree, repair buffers and taps, plus macros, over the core, without fill or decap).

The lane RTL synthesizes to about four times that size. At RTL freeze the spine was 46 um wide. A lane of width ``w`` and height ``h`` then gives a top of ``2w + 46`` by ``2h + 42`` um, so a ratio of 1.7 needs ``h = 1.7 w + 18.1``, and the outline below follows from it. The spine is now 58 um (review row F16), which brings the top to 1.64. The outline is sized for 54% routed utilization from growth measured on earlier passes. Scan swapping, taps and placement repair made the placed cells 1.080 times the synthesized ones (run lane-08), and the tree, repair and global routing added another 7.4% (runs lane-05 and lane-06), taken as 8.5% to allow for detailed routing and the ECO. For 13,883 um2 of synthesized cells and 1,732 um2 of macros the core then needs

``(13,883 x 1.080 x 1.085 + 1,732) / 0.54 = 33,334 um2 = (w - 0.864) x (h - 1.08)``

which gives ``w`` = 135.54 um (2,510 sites) and ``h`` = 248.67 um (921 rows). The 13,883 um2 are those of a netlist mapped without the flow's Kogge-Stone adders. The netlist in use keeps them, because without them placement missed by 113 ps (run lane-09). It has 14,152 um2 of synthesized cells and placed at 50.9%, which puts the routed lane near 54.8%, within the 2 points that the floorplan check allows.

Placement inside the west lane (the east lanes are its mirror):

* The luma and chroma memories stand in a column in the south-west corner with their pins facing the logic. The neighbour memory stands on the south edge east of the column, with 16 um of rows between them, so that the Cb memory's lower pins face rows and not the neighbour memory.
* Transpose A stands on the west edge at the middle of the rows north of the column, and transpose B stands on the north edge at mid-width. Both have their pins toward the logic.
* Every memory is upright (``MY``, pins facing east). The memories' pins are on M4, which runs horizontally, so an upright memory has an M4 track of its own through each pin. Turned on its side, a memory's pins lie in one row along a horizontal edge, where one M4 track at most can pass through them, and the router must reach each pin across its preferred direction.
* No row shorter than 14 um remains beside a macro, and every macro keeps a 2 um halo.
* Logic fills the space toward the spine edge in data-flow order: port registers in the middle of the east edge, downsampler, fit and neighbour store next to the inbound ports and the neighbour memory, scorer next to the luma and chroma memories, and the transform in the northern rows between the transpose buffers.

Top
~~~

The top's width is two lanes and the spine, 135.54 + 58 + 135.54 = 329.1 um. Its height is the south band, two lanes and the channel between them, with a 2 um margin at the north edge, 30 + 248.67 + 10 + 248.67 + 2 = 539.3 um. Both are rounded up to whole sites and rows (329.130 x 539.460 um). The ratio is 1.64. The channel of 10 um between the two lanes of a side is within the limit of 12 um.

The 2048x39 memory (20.33 x 166.6 um) stands in the middle of the spine, centred on the channel between the lane pairs (y 200.4 to 367.0 um), with its pins facing east. Between its 2 um halo and the lanes' 2 um halos it leaves rows of 14.8 um on either side, which take cells because they are no shorter than 14 um. No row is kept across the channels' height. The spine is 58 um wide for this reason. The lane edges need about 30 to 50 ps of hold delay at the fast corner on some 2,000 paths, because the 5% derating falls on the lanes' insertion delay and on the top's tree beyond their common part, and on a 46 um spine, whose strips were 8.8 um and held no cells, those delay cells filled the rows just below the memory until global routing overflowed there (review row F16). The stations stand in the spine south and north of the memory, and the strips take their overflow. About 750 signals cross the memory between them (the inbound broadcast buses, the two outbound buses of the north pair and their credits, the north pair's above-line requests and responses, scan and reset). The memory blocks M1 to M3 only, so they cross on M5 and M7. Across the 58 um spine these give 1,208 and 906 vertical tracks, so the crossing takes about 750 of the 2,114 tracks. The figures as built are in the top-level floorplan reference.

Pins
~~~~

The pins leave the south edge from west to east in this order: luma, chroma, coefficients, reconstructed chroma, result, control. Each bus is interleaved by sample, LSB first from the west. For a bus of ``S`` samples of ``B`` bits, the pin at position ``p`` from the west of the bus carries bit ``p / S`` of sample ``p mod S``. A stream's handshake pins follow its data to the east (``first``, ``last``, ``valid``, ``ready``). The 419 stream pins alternate between M5 and M7 at 0.256 um, four M7 tracks, which makes a window of about 110 um centred under the spine. The 123 control pins follow on M5 at four M5 tracks (0.192 um), about 24 um. The pin list ``doc/pinlist.csv`` is generated from this rule by ``scripts/gen_pinlist.py``, the floorplan places pins from it, and a check holds the routed top to it.

Layers
~~~~~~

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Power
-----

There is one supply pair, ``VDD`` and ``VSS``, at 0.7 V typical and 0.63 V at the slow corner. A lane has M1 and M2 rails, M5 and M6 straps, and denser M5 straps over its macros (whose power pins are on M4), with its power pins on M6. The top adds M7 straps and an M8 and M9 mesh, which lands on the lane pins through M7.

Each rail has its own bump grid of 40 um pitch, with ``VSS`` offset from ``VDD`` by half a pitch each way (``VDD`` at x = 20 + 40i, y = 20 + 40j um and ``VSS`` at x = 40 + 40i, y = 40 + 40j um, 40 and 32 bumps on the planned outline and 104 of each on the outline as built). Each bump is fed as its pad footprint on M9, not as a point. Macro power alone is 92 mW (3 mW for each of the 28 lane memories and 8 mW for the above-line memory) on the planned 0.061 mm2, about 1.5 W/mm2, so the drop is mostly in the top. At 0.7 V this is 131 mA, about 4 mA per ``VSS`` bump of the plan and 1.3 mA per bump on the 0.178 mm2 as built, before logic power is added.

The static IR drop limit of 3% per rail is shared out between the levels, because their drops add. A lane may drop 1.0%, measured from its power pins, and the top 2.0%, measured from the bumps to the lane pins and the top's own cells. ``scripts/check_ir_sum.py`` adds the lane's worst drop to the top's worst drop for each rail, which is the worst case of the addition at any lane's pins.

Test and scan
-------------

Scan flops are ``SDFHx*`` cells swapped in by a script. Clock gates are ``ICGx*`` cells with ``SE`` tied to ``scan_en``, behind the wrapper ``cclm_clock_gate``. The reset synchronizer flops are not scanned, and the macros are not in the chains.

Each lane has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). At the top, chain ``k`` for ``k`` below 4 passes through lanes 0, 1, 2 and 3 in turn and ends at a plain register without reset (``scan_end[k]``) in the south band. Each lane has its own clock tree, so the flow places a lockup latch (``DLLx1``, open while ``clk`` is low) beside each receiving lane's ``scan_in`` after global placement, three on each chain. Chains 4 and 5 hold the top's own flops and are stitched by the flow after global placement.

The end registers keep the lane chains within the output budget. ``u_lane3`` stands in the north-east, so the wire from it to the band is a full-cycle path into the register, and only the short hop from the register to ``scan_out[k]`` is held to the 360 ps budget. The end registers are not swapped to scan flops, so they never join chains 4 and 5. After global placement the flow moves each one with its inverter beside its pin and removes the buffers that placement had put on the port net.

``make scan-sim`` traces every chain on the netlist, with the inversions that ``SDFH`` and ``DFFHQN`` cells bring (both have only ``QN``), counts each end register as one more shift cycle, and shifts a random pattern through it in scan shift mode. A lane's chains hold 4,040 or 4,041 flops each. The top's chains 0 to 3 hold four of them and the end register (16,161 and 16,165 shift cycles), and chains 4 and 5 hold 6,643 flops each.

Budgets
-------

The sign-off command checks timing, layout, power and the testbenches. The targets below are held by the project's own checks where one exists.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - target
     - limit
     - held by
   * - SLVT cells of each level
     - at most 32%
     - ``scripts/check_slvt.py`` at both levels, and the lane floorplan check in CI
   * - lane utilization on the routed lane
     - 54%
     - ``scripts/check_utilization.py``, within 2 points, and the lane floorplan check
   * - channels between lanes
     - at most 12 um
     - ``scripts/check_top_layout.py`` on the routed top, and the top floorplan check
   * - south-edge input register to the farthest lane port register, and outbound
     - at most 5 cycles
     - assertions in the top RTL, and ``scripts/check_latency.py`` on the netlists
   * - reconstructed sample to the fit that uses it
     - at most 13 cycles
     - assertions in the lane RTL, and ``scripts/check_latency.py``
   * - pin order of the routed top
     - as ``doc/pinlist.csv``
     - ``scripts/check_top_layout.py``, and the top floorplan check
   * - static IR drop of a lane plus the top at its pins
     - at most 3% per rail
     - the IR check of sign-off at each level, added by ``scripts/check_ir_sum.py``
   * - flat timing over both levels on extracted parasitics
     - every lane port meets its budget in all four placements
     - ``make flat-timing`` (``flow/flat/``)
   * - scan shift through every chain
     - passes
     - ``make scan-sim``
   * - four-state simulation after reset
     - no control output unknown
     - ``make four-state``
   * - cycles per pair in the sustained workload (``FIGURE pair_cycles``)
     - at most 640
     - goal of sign-off on the workload runs of both testbenches

``make checks`` runs the project's own checks and ``make checks-doctored`` shows each failing on a doctored input. ``make signoff`` rebuilds both levels, runs sign-off in full and then every one of these checks.

The placed design and the flow's settings are also held to this floorplan by the two floorplan checks (utilization, keep-outs, pin sides, macro orientation, chains and routing layers).
