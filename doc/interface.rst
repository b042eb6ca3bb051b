Sefton-CCLM interface specification
===================================

Sefton-CCLM exchanges five valid/ready streams with the encoder at its south edge and is set up through an AXI4-Lite port on ``aclk``. Luma and chroma come in block by block in the dispatch order of the specification. Coefficients, reconstructed chroma and one result word per block go out in the same order. Inside, the dispatcher feeds four ``cclm_lane`` partitions over credit links.

Top-level ports
---------------

Every port is on the south edge. The budget is the external input or output delay in ``func``, against ``clk`` unless noted, with a ``BUFx2_ASAP7_75t_L`` driver and a 4 fF load. In ``scan_shift`` every port is budgeted at 4 ns of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 909 ps
   * - ``aclk``
     - in
     - 1
     - 
     - ``clk`` / 2, rising edges within 20 ps of ``clk``'s at the pins
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - asynchronous, into a two-flop synchronizer, wire to the first stage within one ``clk`` period
   * - ``axi_rst_n``
     - in
     - 1
     - ``aclk``
     - asynchronous, as ``rst_n``
   * - ``luma_in_data``
     - in
     - 80
     - ``clk``
     - 360 ps
   * - ``luma_in_first``, ``luma_in_last``, ``luma_in_valid``
     - in
     - 1 each
     - ``clk``
     - 360 ps
   * - ``luma_in_ready``
     - out
     - 1
     - ``clk``
     - 360 ps
   * - ``chroma_in_data``
     - in
     - 80
     - ``clk``
     - 450 ps
   * - ``chroma_in_first``, ``chroma_in_last``, ``chroma_in_valid``
     - in
     - 1 each
     - ``clk``
     - 450 ps
   * - ``chroma_in_ready``
     - out
     - 1
     - ``clk``
     - 450 ps
   * - ``coeff_out_data``
     - out
     - 128
     - ``clk``
     - 410 ps
   * - ``coeff_out_first``, ``coeff_out_last``, ``coeff_out_valid``
     - out
     - 1 each
     - ``clk``
     - 410 ps
   * - ``coeff_out_ready``
     - in
     - 1
     - ``clk``
     - 410 ps
   * - ``recon_out_data``
     - out
     - 80
     - ``clk``
     - 450 ps
   * - ``recon_out_first``, ``recon_out_last``, ``recon_out_valid``
     - out
     - 1 each
     - ``clk``
     - 450 ps
   * - ``recon_out_ready``
     - in
     - 1
     - ``clk``
     - 450 ps
   * - ``result_out_data``
     - out
     - 32
     - ``clk``
     - 360 ps
   * - ``result_out_first``, ``result_out_valid``
     - out
     - 1 each
     - ``clk``
     - 360 ps
   * - ``result_out_ready``
     - in
     - 1
     - ``clk``
     - 360 ps
   * - ``axi_awaddr``
     - in
     - 12
     - ``aclk``
     - 900 ps
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1 each
     - ``aclk``
     - 900 ps
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1 each
     - ``aclk``
     - 900 ps
   * - ``axi_wdata``
     - in
     - 32
     - ``aclk``
     - 900 ps
   * - ``axi_wstrb``
     - in
     - 4
     - ``aclk``
     - 900 ps
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2 each
     - ``aclk``
     - 900 ps
   * - ``axi_araddr``
     - in
     - 12
     - ``aclk``
     - 900 ps
   * - ``axi_rdata``
     - out
     - 32
     - ``aclk``
     - 900 ps
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 360 ps
   * - ``scan_in``
     - in
     - 6
     - ``clk``
     - 360 ps
   * - ``scan_out``
     - out
     - 6
     - ``clk``
     - 360 ps

The order of the pins along the edge is given by the pin list ``doc/pinlist.csv``.

Lane ports
----------

Every lane port except ``rst_n`` is registered inside the lane, and every driver or receiver of a lane port in the spine is a flop, so a lane port path is a flop, the wire and a flop. ``rst_n`` comes from a spine register and fans out inside the lane without a further register. The port budgets are written at RTL freeze and proved by flat timing over both levels in all four placements. All lane ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, from a spine register. The lane uses it without a further register.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``luma_in_data``, ``luma_in_first``, ``luma_in_last``, ``luma_in_valid``
     - in
     - 80, 1, 1, 1
     - luma beat, as at the top
   * - ``luma_in_info``
     - in
     - 24
     - block descriptor, valid with the first beat of each block
   * - ``luma_in_credit``
     - out
     - 1
     - one pulse for each luma buffer entry freed
   * - ``chroma_in_data``, ``chroma_in_first``, ``chroma_in_last``, ``chroma_in_valid``
     - in
     - 80, 1, 1, 1
     - chroma beat, as at the top
   * - ``chroma_in_credit``
     - out
     - 1
     - one pulse for each chroma buffer entry freed
   * - ``coeff_out_data``, ``coeff_out_first``, ``coeff_out_last``, ``coeff_out_valid``
     - out
     - 128, 1, 1, 1
     - coefficient beat
   * - ``coeff_out_credit``
     - in
     - 1
     - one pulse for each collector queue entry freed
   * - ``recon_out_data``, ``recon_out_first``, ``recon_out_last``, ``recon_out_valid``
     - out
     - 80, 1, 1, 1
     - reconstructed chroma beat
   * - ``recon_out_credit``
     - in
     - 1
     - as ``coeff_out_credit``
   * - ``result_out_data``, ``result_out_first``, ``result_out_valid``
     - out
     - 32, 1, 1
     - result beat
   * - ``result_out_credit``
     - in
     - 1
     - as ``coeff_out_credit``
   * - ``above_req_valid``, ``above_req_write``, ``above_req_addr``, ``above_req_data``
     - out
     - 1, 1, 11, 32
     - above-line request
   * - ``above_req_credit``
     - in
     - 1
     - one pulse for each request taken from the lane's queue
   * - ``above_rsp_valid``, ``above_rsp_data``, ``above_rsp_poison``
     - in
     - 1, 32, 1
     - above-line read response

Streams
-------

A transfer takes place in a ``clk`` cycle in which ``valid`` and ``ready`` are both high. While ``valid`` is high without ``ready``, the source must keep ``valid`` high and the data and flags unchanged. ``ready`` may change in any cycle. The core drives its ``ready`` outputs and its output streams from registers.

Framing
~~~~~~~

``first`` is high on the first beat of a picture, which is the first beat of its first block, on every stream. ``last`` is high on the final beat of every block: luma beat 127, chroma beat 63, coefficient beat 63 and reconstruction beat 63. The result stream has ``first`` only. On the three output streams, ``first`` and ``last`` are low in every cycle in which the stream's valid is low, during a core reset included. Blocks follow the dispatch order of the specification (the wavefront of CTU rows, z-scan within a CTU), and every output stream carries the blocks in the same order.

Beat packing
~~~~~~~~~~~~

Beat ``j`` counts from 0 at the first beat of the block. Sample ``i`` of a 10-bit beat is in bits ``[10i+9:10i]`` and coefficient ``i`` of a 16-bit beat in bits ``[16i+15:16i]``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - stream
     - beats
     - contents of beat ``j``
   * - luma in
     - 128
     - samples ``i`` = 0 to 7 are luma row ``j / 4``, columns ``8 (j mod 4) + i`` of the 32x32 block
   * - chroma in
     - 64
     - sample ``2k`` is Cb and ``2k + 1`` is Cr, both at chroma row ``j / 4``, column ``4 (j mod 4) + k``, for ``k`` = 0 to 3
   * - coefficients out
     - 64
     - beats 0 to 31 are Cb and 32 to 63 Cr. Within a component, beat ``j`` holds the levels at horizontal frequency ``u = j / 2`` and vertical frequencies ``v = 8 (j mod 2) + i``, two's complement
   * - reconstruction out
     - 64
     - packed as the chroma input, in raster order
   * - result out
     - 1
     - the result word below

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - result bits
     - field
   * - ``[1:0]``
     - mode, 0 CCLM, 1 CCLM-left, 2 CCLM-top
   * - ``[2]``
     - error, set when poison disqualified at least one model of the block
   * - ``[3]``
     - picture tag
   * - ``[27:4]``
     - cost, the SATD of Cb plus Cr for the chosen mode
   * - ``[31:28]``
     - z-index of the block in its CTU

Rules on the sources
~~~~~~~~~~~~~~~~~~~~

Input beats carry no position, so the core relies on its sources as follows.

* Both input sources send their blocks in the dispatch order of the specification, and both make the same choice at a picture join.
* Both input sources share ``rst_n`` with the core. After a core reset both restart with the first beat of the same picture, which carries ``first``. A source that resumed on a different picture would pair chroma of one picture with luma of another, and the core could not detect it.
* A source may make one stream wait for the other stream's beats of the same or an earlier block, never for beats of a later block.
* Downstream logic shares ``rst_n`` with the core, because an output block cut short by a core reset is not completed.

Picture join
~~~~~~~~~~~~

Where the dispatch order places block 0 of picture ``q + 1`` while blocks of ``q`` remain, the first beat of the next block decides, taken from whichever input shows it first. An input shows it once all its beats of earlier blocks have left and the beat waits in its south-edge input register. With ``first`` high, picture ``q + 1`` joins the schedule there. With ``first`` low, the block is the next block of ``q`` and ``q + 1`` is deferred until after the last block of ``q``. When both inputs show the beat in the same cycle, the luma beat decides. The other input follows the choice, and a ``first`` on it that differs from the choice is a framing error.

Lane link
---------

The spine sends each beat to a lane as a one-cycle ``valid`` and holds a credit for it. After a core reset the dispatcher holds ``LUMA_CREDITS`` = 8 and ``CHROMA_CREDITS`` = 8 for each lane, the depth of the lane's input buffers, and the lane pulses ``luma_in_credit`` or ``chroma_in_credit`` once for each entry it frees. Outbound, the lane holds ``OUT_CREDITS`` = 8 for each output stream and sends a beat only while it holds a credit. The collector pulses the stream's credit once for each entry its queue for that lane frees. For above-line requests the lane holds ``ABOVE_CREDITS`` = 4.

A lane sends a block's result beat only after every above-line write of that block has left its queue in the top, which then performs the write within four cycles. It waits for all four above-line credits to return before every result beat, also for a block that writes nothing.

Block descriptor
~~~~~~~~~~~~~~~~

``luma_in_info`` is valid with the first luma beat of each block, and the lane ignores it on other beats. Block coordinates are ``x`` and ``y`` in luma samples of the picture.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - z-index
     - block index ``b`` in its CTU
   * - ``[8:4]``
     - CTU column
     - ``c``, 0 to 29
   * - ``[9]``
     - ``availL``
     - ``x > 0``
   * - ``[10]``
     - ``availT``
     - ``y > 0``
   * - ``[11]``
     - ``availTR``
     - the block at (``bx + 1``, ``by - 1``) lies inside the picture and comes earlier in decoding order. For ``by`` = 0 it is in the CTU row above (CTU ``c + 1`` when ``bx`` = 3) and is available when it exists. Inside the CTU it is available when its z-index is smaller. At ``bx`` = 3 with ``by`` above 0 it is never available.
   * - ``[12]``
     - ``availBL``
     - the block at (``bx - 1``, ``by + 1``) lies inside the picture and comes earlier. For ``bx`` = 0 it is in the left CTU and is available when ``by`` is below 3 and ``c`` above 0. Inside the CTU it is available when its z-index is smaller.
   * - ``[13]``
     - ``top_from_line``
     - ``by`` = 0 and ``availT``. The top template comes from the above-line memory.
   * - ``[14]``
     - ``write_line``
     - ``by`` = 3 and a CTU row exists below in this picture. The lane writes its bottom row to the above-line memory.
   * - ``[15]``
     - picture tag
     - 0 for the first picture after a core reset, then alternating
   * - ``[17:16]``
     - row tag
     - CTU row ``r`` of the picture, mod 4
   * - ``[23:18]``
     - ``qp``
     - chroma QP of the block's picture

Above-line requests
~~~~~~~~~~~~~~~~~~~

The above-line memory holds one entry for each chroma column of the picture, at address ``64c + 16bx + p``, where ``p`` runs from 0 to 31 across a block's top edge and the block above-right of it. Addresses run from 0 to 1919.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - entry bits
     - field
   * - ``[9:0]``
     - luma of the 1-2-1 line filter
   * - ``[19:10]``
     - reconstructed Cb of the writer's chroma row 15
   * - ``[29:20]``
     - reconstructed Cr of the writer's chroma row 15
   * - ``[31:30]``
     - row tag of the writer

A request is a one-cycle ``above_req_valid`` for which the lane spends one credit. A write (``above_req_write`` = 1) carries the entry in ``above_req_data``. A read (``above_req_write`` = 0) carries the reader's own row tag in ``above_req_data[31:30]`` and zeros elsewhere. The top keeps each lane's requests in a queue of ``ABOVE_CREDITS`` entries and one stage register. It pulses ``above_req_credit`` when a request moves from the queue into the stage, and performs the request on the memory at most four cycles later. Reads are answered in request order by a one-cycle ``above_rsp_valid`` with the corrected entry in ``above_rsp_data``. When no request of another lane is performed first, the credit pulse comes 2 cycles after the request's ``above_req_valid`` and a read's response 6 cycles after it, also for requests on consecutive cycles. Each request of another lane that is performed first delays the response by a cycle, and the credit as well while the lane's stage holds an earlier request. The top compares the row tags, and ``above_rsp_poison`` is set when the entry had an uncorrectable error or its row tag was not (reader's row tag - 1) mod 4. The lane does not compare the tags itself and acts on ``above_rsp_poison`` only. Writes get no response.

A block with ``write_line`` writes its 16 entries in increasing address order once its chroma row 15 is reconstructed. A block with ``top_from_line`` reads, before its fit and in increasing address order, each entry that at least one of the three models can pick, once. With the selection rule of the specification these are positions 4, 12, 20 and 28 when ``availTR`` and ``availL`` are set, and 2, 4, 6, 10, 12 and 14 when ``availL`` is set without ``availTR``. Without ``availL`` they are 2, 4, 6, 10, 12, 14, 20 and 28 when ``availTR`` is set, and 2, 6, 10 and 14 otherwise.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``luma_in_ready`` and ``chroma_in_ready`` are low, and the output valids are low. The dispatcher, picture queue, stations, collector, above-line queues and arbiter, lanes, counters and status are cleared, and blocks in flight and above-line requests not yet performed are dropped. An output block that was cut short is not completed. The settings registers keep their values and the above-line memory keeps its contents. AXI accesses to core-side registers are held off.
   * - ``axi_rst_n``
     - 8 ``aclk`` cycles
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low. WIDTH, HEIGHT and QP return to 0 and an access that was accepted but not answered is dropped, so the AXI master must share this reset. The core keeps running the pictures already started on their captured settings, and the picture queue, counters and status are kept.

The lengths are derived in the specification's section on resets. A shorter pulse is outside this specification. Either reset may be asserted at any time, and the two may overlap in any order. Neither reset produces a START or CLEAR, whatever the number of commands written before it. A START or CLEAR whose write is accepted at one of the first four ``clk`` edges after ``rst_n`` falls, before the AXI readies have seen the core reset, gets its response but is lost with the picture queue.

After the core reset ends, ``luma_in_ready`` and ``chroma_in_ready`` rise within three cycles. Each input then discards beats until one that carries ``first``, and the first picture after the reset needs a new START. The core's output streams resume with the first blocks of that picture. After ``axi_rst_n`` rises, the AXI ready outputs rise on the third ``aclk`` edge, so a read offered at once is accepted on the fourth. A transfer offered from the first cycle after either reset ends is accepted in turn, and a START or CLEAR so accepted is taken once.

Settings and picture queue
--------------------------

WIDTH, HEIGHT and QP are AXI registers. A write of CONTROL with bit 0 set (START) captures their values as the settings of the next picture into a picture queue of two entries. An entry is freed when the dispatcher has sent the last block of its picture, so at most two pictures are in the schedule at once. Every block carries its picture's QP in its descriptor, and each lane loads its own copy of the settings with its first block of a picture, so two pictures in flight can have different settings.

A START is refused when the queue already holds two entries, or when WIDTH is not in 1 to 120 or HEIGHT is not in 1 to 128. A refused START is ignored and sets the start overflow bit in STATUS.

Until a picture's START has been taken, its first beats are held in the south-edge input registers, which take at most two beats of each input and then hold ready low. Nothing is dispatched before the START. Software must therefore write START for a picture before or while its sources send it.

Registers
---------

The registers are 32 bits wide at byte addresses, on ``aclk``. Address bits ``[1:0]`` are ignored. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 13 52

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x43434C4D
     - identification
   * - 0x004
     - CONTROL
     - WO
     - 0
     - bit 0 START, bit 1 CLEAR. A write with a bit set gives the command, and reads return 0. CLEAR clears start overflow, ECC_FIRST and every counter from 0x020 to 0x038.
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 busy (a queue entry is held or a dispatched block's result beat has not left), ``[2:1]`` queue entries held (0 to 2), bit 3 start overflow (sticky, cleared by CLEAR), bit 4 core in reset
   * - 0x010
     - WIDTH
     - RW
     - 0
     - ``[6:0]`` picture width in units of 32 luma (1 to 120)
   * - 0x014
     - HEIGHT
     - RW
     - 0
     - ``[7:0]`` picture height in units of 32 luma (1 to 128)
   * - 0x018
     - QP
     - RW
     - 0
     - ``[5:0]`` chroma QP
   * - 0x020
     - BLOCKS
     - RO
     - 0
     - result beats sent, each counted one ``clk`` cycle after its transfer on ``result_out``
   * - 0x024
     - PICTURES
     - RO
     - 0
     - pictures completed, each counted one ``clk`` cycle after the transfer of its last result beat on ``result_out``
   * - 0x028
     - ECC_CORRECTED
     - RO
     - 0
     - above-line reads with a corrected error
   * - 0x02C
     - ECC_UNCORRECTED
     - RO
     - 0
     - above-line reads with an uncorrectable error
   * - 0x030
     - ECC_FIRST
     - RO
     - 0
     - bit 31 valid, ``[10:0]`` address of the first uncorrectable error since the last CLEAR or core reset
   * - 0x034
     - FRAMING_ERRORS
     - RO
     - 0
     - input beats discarded or carrying a misplaced ``first`` or ``last``
   * - 0x038
     - ORDER_ERRORS
     - RO
     - 0
     - above-line reads whose row tag did not match

CONTROL, STATUS and the registers from 0x020 up are core-side registers, and the counters count in the core modulo 2^32. A read returns a counter's value at the ``aclk`` edge that accepts the read. STATUS bit 4 is set while the core is in reset, but STATUS is held off then, so a completed read returns 0 there. A STATUS read accepted after the write response of a START or CLEAR shows the command's effect.

The readies ``axi_awready``, ``axi_wready`` and ``axi_arready`` are registered and stand high while their channel is idle. After a transfer they rise again at the ``aclk`` edge that takes its response. The write address and the write data may arrive in either order, each taken with its own ready, and the write is performed once both are held. No new write address or data is accepted until the write response has been taken with ``axi_bready``. A read is accepted with ``axi_arready``, and no new read is accepted while read data waits for ``axi_rready``. During a core reset a ready rises only after the offered address has been seen to name a register that is not core-side. Writes and reads are handled independently. The responses are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access
     - outcome
   * - write with ``axi_wstrb`` other than 4'hF
     - ignored, ``SLVERR``
   * - write to a read-only register
     - ignored, ``SLVERR``
   * - read or write of an unmapped address
     - read returns 0, write ignored, ``SLVERR``
   * - read of CONTROL
     - 0, ``OKAY``
   * - any other access
     - ``OKAY``

Error handling
--------------

Input framing
~~~~~~~~~~~~~

The block length is fixed at 128 luma or 64 chroma beats, and each input counts its beats. A ``last`` on any other beat, a missing ``last`` on the final beat, and a ``first`` on a beat that does not start a picture are counted in FRAMING_ERRORS, and the beat is used at its counted position. A beat is counted once, however many faults it has, at the ``clk`` edge at which it leaves the south-edge input register. While its input waits, that can be long after the beat's transfer. After a core reset, and where the order expects the first block of a picture and no block of the previous picture remains, each luma or chroma beat without ``first`` is discarded and counted. At a picture join the input that did not decide follows the choice. Its first beat of that block is counted if its ``first`` differs from the choice, and is used where the choice places it, as the first beat of the joining picture or as a beat of the running picture.

Above-line memory
~~~~~~~~~~~~~~~~~

Each entry is stored with a (39,32) SECDED code. On a read:

* A single-bit error is corrected in the response and counted in ECC_CORRECTED. The stored entry is not rewritten.
* A double-bit error is counted in ECC_UNCORRECTED, its address goes to ECC_FIRST unless ECC_FIRST is already valid, and the response is poisoned.
* A clean or corrected entry whose row tag is not (reader's row tag - 1) mod 4 is counted in ORDER_ERRORS and the response is poisoned.
* Errors of three or more bits are outside the code's guarantee.

A write replaces the whole stored word, errors included.

Poison
~~~~~~

A lane marks each template position that came with a poisoned response. A model that picks a poisoned position gets the cost 0xFFFFFF, so one of the clean models wins. CCLM-left is always clean. The block's outputs are produced as usual for the winner, and the result's error bit is set when at least one model was disqualified. A poisoned position that no model picks has no effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - requests from several lanes to the above-line memory in one cycle
     - one request is performed per cycle, in rotating priority over the lanes' stage registers, starting after the lane served last. A request waits in its stage for at most three cycles. Each lane's requests are performed in its own order.
   * - a read and a write of one entry in the same cycle
     - cannot occur, the memory has one port
   * - a read of an entry and the write by the row above that it depends on
     - the write is performed first, because a lane sends a block's result only after its writes have left their queue, the top performs them within four cycles, and the dispatcher holds a ``top_from_line`` block until the results of the steps it reads from have left (specification, above-line ordering)
   * - a read of an entry and its next overwrite by another lane
     - the read is performed first, by the dispatch order. A violation of either rule shows as an order error with a poisoned sample, never as silently wrong data.
   * - one lane's read and write of one entry
     - in the lane's request order
   * - AXI write to WIDTH, HEIGHT or QP during a picture
     - taken by the register at once, used only by the next START
   * - settings writes followed by START
     - START captures the values of every write accepted before it
   * - AXI read and write of one register in the same ``aclk`` cycle
     - both complete, and the read returns the value before the write
   * - AXI access during a core reset
     - core-side registers are held off (no ready) until the core leaves reset. ID, WIDTH, HEIGHT, QP and unmapped addresses are served.
   * - AXI access during an AXI reset
     - not accepted
   * - START with two queue entries held
     - ignored, start overflow set
   * - START and CLEAR in one write
     - CLEAR first, then START, so a refused START leaves start overflow set
   * - CLEAR in the same ``clk`` cycle as a counted event
     - the counter is cleared and then counts the event, so it reads 1. An uncorrectable error in that cycle is recorded in ECC_FIRST.
   * - a picture's first luma beat before its START
     - held in the south-edge input registers, which take at most two beats of each input before START is taken
   * - block 0 of the next picture against the next block of the current one
     - decided by ``first`` on the next block's first beat, from whichever input shows it first (picture join)
   * - the three output streams
     - independent. Each carries the blocks in dispatch order and may run ahead of the others within the collector's queues.
