Tisza-MAE interface
===================

Tisza-MAE reads a frame's instance list and one prototype window for each output tile, and writes the frame's label map
as a stream of 8-bit instance IDs. This manual gives what is seen at the ports and in the registers, and the arithmetic
that decides every label. It is complete enough to build a bit-exact model and a self-checking testbench from.

Ports
-----

All streams are valid/ready. A beat transfers on a rising edge of ``clk`` where both signals are high. A source holds its
valid and data until the beat transfers. Valid may not depend on ready.

================== ===== ====== ====================================================
Port               Dir   Width  Meaning
================== ===== ====== ====================================================
``clk``            in    1      core clock, 889 ps
``rst_n``          in    1      core reset, active low, asynchronous to both clocks
``ring_clk``       in    1      register ring clock, 5 ns
``ring_rst_n``     in    1      ring reset, active low, asynchronous to both clocks
``proto_valid``    in    1      prototype beat valid
``proto_ready``    out   1      prototype beat accepted
``proto_data``     in    256    one window pixel, byte k is plane k (INT8)
``inst_valid``     in    1      instance beat valid
``inst_ready``     out   1      instance beat accepted
``inst_data``      in    64     one beat of an instance record
``inst_last``      in    1      last beat of the frame's list
``label_valid``    out   1      label beat valid
``label_ready``    in    1      label beat accepted
``label_data``     out   64     eight instance IDs of one tile row
``label_last``     out   1      last beat of the frame's label map
``ring_in_valid``  in    1      ring word valid, on ``ring_clk``
``ring_in_data``   in    48     ring word
``ring_out_valid`` out   1      ring word valid, on ``ring_clk``
``ring_out_data``  out   48     ring word
``scan_en``        in    1      scan shift enable, low in functional mode
``scan_in``        in    16     scan chain inputs
``scan_out``       out   16     scan chain outputs
================== ===== ====== ====================================================

``scan_in`` and ``scan_out`` are stitched after synthesis. In the RTL the outputs are held low and the inputs are not read.
``scan_en`` also drives the test enable of every clock gate.

The clocks may also run slower, ``clk`` at any period from 889 ps to 2 ns and ``ring_clk`` from 5 to 10 ns, in any
combination. The figures that this manual gives as 8 ``ring_clk`` cycles (the ``STATUS`` lag, the length of ``PENDING``
and the resend after a reset) are then 8 ``ring_clk`` cycles plus 6 ``clk`` cycles. Every other figure is counted in the
cycles of one clock and holds at any of these periods.

Frames and tiles
----------------

A frame is ``TX`` by ``TY`` output tiles of 32 by 32 pixels, from ``FRAME_TILES`` (1 to 20 each, 20 by 20 gives
640 by 640). The prototype planes are at quarter resolution, ``8*TX`` by ``8*TY`` pixels. Tile ``(tx, ty)`` covers output
pixels ``32*tx`` to ``32*tx+31`` across and ``32*ty`` to ``32*ty+31`` down. Tiles are processed in raster order, ``tx``
fastest.

The window of tile ``(tx, ty)`` is the 10 by 10 block of prototype pixels from ``(8*tx-1, 8*ty-1)`` to
``(8*tx+8, 8*ty+8)``. Window coordinates ``(c, r)`` run from 0 to 9, with ``c = 1`` at prototype column ``8*tx``.

Prototype stream
----------------

Each tile takes exactly one window of 100 beats, in raster order (beat ``b`` is window row ``b/10``, column ``b%10``).
Windows follow each other with no gap or marker, in tile order, across frame boundaries. The stream also sends windows
for tiles that no box meets. Beats at halo positions outside the frame must be sent and their values are never used.

The engine holds one window that is being read and one that is being loaded. Once a window has been fully received
while the previous window is still in use, the port takes at most two more beats into its input buffer and then holds
``proto_ready`` low until the tile that used the older window has issued its last pass and that pass has read the
window's last word. After a reset the port therefore takes 102 beats, one window and two more, before the first list.

Instance stream
---------------

A frame's instance list is sent before the frame's first label is produced. Each record is five beats.

==== =========== ===========================================================
Beat Bits        Field
==== =========== ===========================================================
0-3  ``8i+7:8i`` coefficient ``8*beat+i`` of planes ``0..31``, INT8
4    ``9:0``     ``x0``, first column of the box, output pixels
4    ``19:10``   ``y0``, first row
4    ``29:20``   ``x1``, last column (inclusive)
4    ``39:30``   ``y1``, last row (inclusive)
4    ``47:40``   class
4    ``55:48``   score
4    ``56``      present
4    ``63:57``   reserved, ignored
==== =========== ===========================================================

Records take queue indices 0, 1, 2 and so on in arrival order. The instance ID of record ``q`` is ``q + 1``. A record with
the present flag clear keeps its index but makes no pass. ``inst_last`` is read only on the fifth beat of a record and ends
the list. A frame without instances is one record with the present flag clear. A list may hold at most 64 records.
Records past the 64th are accepted and discarded until ``inst_last``.

Class is stored with the box and does not affect the label map. In release 1.0 the score does not either. From release
1.1, a record that is present and whose score, as an unsigned 8-bit code, is below the frame's ``MIN_SCORE`` makes no
pass. It keeps its queue index, so every other record keeps its instance ID, and it counts toward the 64 records of the
list. The source sends records in descending score order, which is why a tie in probability keeps the earlier record.

Admission. ``inst_ready`` is high only while the engine may take records. After ``inst_last`` it stays low until the
overlap scan of the frame's last tile has ended and every pass of the frame has been issued. At the first beat of a list
it is also low until the core holds a configuration (see Reset). Once the first beat of a list has been taken,
``inst_ready`` stays high on every beat up to ``inst_last``, so a record takes five cycles at full rate.

Frame parameters. ``TX``, ``TY``, ``THRESHOLD`` and ``LOGIT_SHIFT``, and from release 1.1 ``MIN_SCORE``, are copied from
the core's committed configuration on the first beat of a frame's first record. They are used by every pass and every
label beat of that frame, and ``MIN_SCORE`` by every record of its list. A later commit, or the next frame's records,
never changes a frame that has begun.

Label stream
------------

Each tile gives 128 beats: rows 0 to 31 of the tile, four beats a row. Beat ``4*y + j`` holds pixels ``8*j`` to
``8*j+7`` of row ``y``, pixel ``8*j+i`` in byte ``i``. Tiles follow in raster order. ``label_last`` is high on the last
beat of the frame's last tile and low on every other beat. Each byte is the instance ID of the pixel, or 0 for
background. A tile that no box meets gives 128 beats of zeros.

Label computation
-----------------

For each tile, every record that is present and whose box meets the tile makes one pass, in queue order. From release
1.1 the record's score must also be at least the frame's ``MIN_SCORE``. Elsewhere in this manual, a tile that no box
meets is one in which no record makes a pass, which from release 1.1 includes a tile that only records below
``MIN_SCORE`` meet. A box meets
tile ``(tx, ty)`` when ``x0 <= 32*tx+31``, ``x1 >= 32*tx``, ``y0 <= 32*ty+31`` and ``y1 >= 32*ty``. A box with
``x0 > x1`` or ``y0 > y1`` meets no tile. A box may reach beyond the frame.

Logits. For each of the 100 window pixels the pass forms

``s = sum(coef[k] * proto[k]), k = 0..31``

with INT8 operands, a 21-bit signed sum. With ``n = LOGIT_SHIFT`` (0 to 15) the logit code is

``t = floor((s + h) / 2**n)``, where ``h = 2**(n-1)`` for ``n > 0`` and ``h = 0`` for ``n = 0``

computed without overflow, and then saturated to the signed 8-bit range -128 to 127 (Q3.4, value ``t/16``).

Sigmoid. The probability code is ``p = T[t]``, with the fixed table

``T[t] = min(255, floor(256 / (1 + exp(-t/16)) + 0.5))``

so that ``T[0] = 128``, ``T[1] = 132``, ``T[82] = 254`` and ``T[t] = 255`` for ``t >= 83``. ``p`` is UQ0.8.

Upsampling. Output pixel ``(x, y)`` of the tile (0 to 31) maps to window position ``(2x+5)/8`` across and ``(2y+5)/8``
down, which puts pixel centres half a pixel in. With

``cx = (2x+5) >> 3``, ``fx = (2x+5) & 7``, ``cy = (2y+5) >> 3``, ``fy = (2y+5) & 7``

the four neighbours are ``P(cx, cy)``, ``P(cx+1, cy)``, ``P(cx, cy+1)`` and ``P(cx+1, cy+1)``, and

``v = ((8-fx)*(8-fy)*P00 + fx*(8-fy)*P10 + (8-fx)*fy*P01 + fx*fy*P11 + 32) >> 6``

which is 0 to 255. At the frame's edges the halo is replaced before weighting: on a tile with ``tx = 0`` window column 0
reads column 1, with ``tx = TX-1`` column 9 reads column 8, with ``ty = 0`` row 0 reads row 1, and with ``ty = TY-1`` row 9
reads row 8. A one-tile frame applies both replacements on that axis.

Crop and threshold. Pixel ``(X, Y) = (32*tx+x, 32*ty+y)`` is a candidate when ``x0 <= X <= x1``, ``y0 <= Y <= y1`` and
``v >= THRESHOLD``.

Arbitration. Each pixel of the tile stores an ID and a probability, both empty (ID 0) when the tile starts. A candidate
``(q+1, v)`` replaces the stored pair when the stored ID is 0 or ``v`` is strictly greater than the stored probability.
Ties therefore keep the earlier record. The label beat carries the stored ID after the tile's last pass.

Register ring
-------------

The ring runs on ``ring_clk``. A word is taken on each edge where ``ring_in_valid`` is high, and every word leaves on
``ring_out_*`` exactly one ``ring_clk`` cycle later. There is no ready, so the node never stalls. ``ring_clk`` may stop
while the core runs, as long as neither reset pin is low until it runs again. The core keeps its committed
configuration and goes on, and ``STATUS`` catches up once ``ring_clk`` runs, because its lag counts ``ring_clk``
cycles.

========= ============= ========================================
Bits      Field         Values
========= ============= ========================================
``47:44`` opcode        1 write, 2 read, 9 write reply, 10 read reply
``43:40`` node          1 for this engine
``39:32`` register      index, below
``31:0``  data          write data, or read data in a reply
========= ============= ========================================

A write or read whose node field is 1 is answered in place: the word leaves with opcode 9 (write, data unchanged) or 10
(read, data replaced by the register's value). Every other word, replies included, passes through unchanged.

===== =============== ====== ===================== ==========================================================
Index Register        Access Reset                 Fields
===== =============== ====== ===================== ==========================================================
0     ``CONTROL``     W      0                     bit 0 ``COMMIT``: writing 1 commits the parameters
1     ``FRAME_TILES`` RW     20 by 20              bits 4:0 tiles across, 12:8 tiles down
2     ``LOGIT_SHIFT`` RW     0                     bits 3:0
3     ``THRESHOLD``   RW     128                   bits 7:0
4     ``STATUS``      R      see Status            bit 0 ``PENDING``, bit 1 ``READY``, bit 2 ``BUSY``,
                                                   bits 15:8 ``FRAMES``
5     ``MIN_SCORE``   RW     0                     bits 7:0, the lowest score that makes passes (release 1.1)
===== =============== ====== ===================== ==========================================================

Unused bits read as 0 and writes to them are ignored. A ``FRAME_TILES`` field written as 0 is stored as 1, and one above 20
as 20. Writes to ``STATUS`` and to indices above the last register (4 in release 1.0, 5 from release 1.1) are ignored,
and reads of them return 0. ``CONTROL`` reads as 0.

``MIN_SCORE`` is in release 1.1 only. Its bits 31:8 are ignored, so a write of 256 stores 0. Release 1.0 ignores a write
to index 5 and reads it as 0, so software that leaves it at its reset value 0 sees the same block in both releases.

Commit. ``FRAME_TILES``, ``LOGIT_SHIFT`` and ``THRESHOLD``, and from release 1.1 ``MIN_SCORE``, are staged and read back
as staged. Writing 1 to ``COMMIT`` copies all of them into the committed set, which crosses to the core as one transfer
and replaces the core's committed configuration as a whole. A commit during a transfer is sent once that transfer ends.
The first frame to use a commit is the first whose first record beat is accepted after the transfer ends. The
prototype stream carries no frame marker, so its source must know the size of every frame. A commit that changes
``FRAME_TILES`` must therefore be written while no list waits at its first beat, and the next list must not be sent
before ``PENDING`` reads 0.

Status. ``PENDING`` is 1 from a commit until its transfer to the core ends. Without a reset, a read taken 8 or more
``ring_clk`` cycles after the last commit returns ``PENDING`` 0. ``READY`` is 1 while the core holds a committed
configuration. ``BUSY`` is 1 from a frame's first record beat until its last label beat leaves. ``FRAMES`` counts frames
whose last label beat has left, modulo 256, since the core's last reset. The core tracks up to 15 frames in flight for
``BUSY``.

``READY``, ``BUSY`` and ``FRAMES`` cross from the core as one snapshot. A read returns a snapshot that the core held at
most 8 ``ring_clk`` cycles before the edge that takes the read, and a later read never returns an older snapshot. This
holds on every read that the node answers, through resets of either domain. A core reset therefore takes the three
fields to 0 with the core, and a ring reset changes them only as the core does, which drops ``READY`` until the resend
has arrived.

A reset of either domain clears ``PENDING``, and the resend that follows shows only in ``READY``. A commit taken while
the core is in reset is carried by that resend, and ``PENDING`` may or may not show it. A commit written during a ring
reset is lost with the ring registers.

Reset
-----

Each domain has its own reset pin. ``rst_n`` resets the core (everything on ``clk``), ``ring_rst_n`` the ring node and
its registers. Both pins are synchronized in their own domain and distributed through registers, so a domain enters and
leaves reset a fixed number of its own cycles after its pin.

Counting ``E0`` as the first rising edge of the domain's clock that samples the pin low, and ``E1`` the one after, and
so on:

=========================== ================================ ===================================
Event                       Core (``rst_n``, ``clk`` edges)  Ring (``ring_rst_n``, ``ring_clk``)
=========================== ================================ ===================================
last edge that transfers    E3                               E2
no transfer                 E4 to R4                         E3 to R2
first edge that transfers   R5                               R3
minimum time low            24 ``clk`` cycles                4 ``ring_clk`` cycles
=========================== ================================ ===================================

For the ring the table counts words taken at ``ring_in``. The reply to the word taken at E2 still leaves on
``ring_out`` at E3, and ``ring_out_valid`` is low from E4 until the reply to the first word taken after reset.

``R0`` is the first edge that samples the pin high. A pin that changes close to an edge may be sampled one edge later,
so a partner allows one more cycle at both ends. While a domain is in reset its ready and valid outputs are low, its
inputs are ignored, and no transfer takes place. The minimum length of ``rst_n`` must also cover four ``ring_clk``
cycles, as 24 ``clk`` cycles do at the rated clocks, so that the ring ends of both crossings are reset with it.

A reset of either domain resets both ends of the configuration crossing, and a core reset both ends of the status
crossing. When both ends of the configuration crossing have left reset the ring node sends its committed set to the
core again. The core holds it within 8 ``ring_clk`` cycles after the reset pin, or the later of the two, rises.

Core reset alone. Windows, records, passes in flight and label beats not yet sent are discarded, and the core's
committed configuration is lost. ``label_valid`` falls, so a label map can end without ``label_last``. After reset the
prototype stream starts again with the first beat of a window, and the instance stream with the first beat of a list.
``inst_ready`` stays low at that first beat until the resent configuration has arrived. The ring registers keep their
values and ``STATUS.FRAMES`` restarts at 0.

Ring reset alone. The ring registers return to their reset values and words in the node are lost. ``ring_out_valid`` is
low during reset. The core finishes every frame that has begun with the parameters it copied. It drops its committed
configuration after E5, counting ``clk`` edges from the fall of ``ring_rst_n`` as in the table. A list whose first beat
is taken by E5 keeps the old set, and a later one waits at its first beat until the resent set, which is now the reset
values, has arrived.

Both resets together act as each one alone. The core's outputs are not affected by a ring reset other than through this
wait.

Ordering and shared resources
-----------------------------

The following are fixed by the design and hold for any timing of the inputs.

* A label-tile word is never read and written in the same cycle. Each pass reads and writes each of the 128 words once,
  in order, and a pass's write of a word lands before the next pass of the tile reads it.
* The coefficient memory is written only while the instance port takes records and read only while a pass is being
  issued. The two never overlap, because records of the next frame are taken only after every pass of the current
  frame has been issued.
* The box memory is written by the instance port and read by the overlap scan and by pass issue, which never read in the
  same cycle. Writes and reads meet only across frames, when the reading frame has finished with the word.
* A window is written only while it is loaded and read only while it is in use. The swap happens when the tile that
  used the older window has issued its last pass and that pass has read the window's last word, and never while a
  window is partly loaded.
* A probability bank is written by one pass and read by the upsampling of that same pass. A pass is issued only when the
  upsampling of the bank's previous pass has read its last word.
* A label tile is handed to the drain when its last pass has written its last word. The first pass of the next tile
  on that label tile writes word ``w`` only after the drain has read word ``w``, and the tile's later passes read it only
  after the drain has read its last word.

Throughput and gaps
-------------------

With all streams at full rate, each pass occupies the label tile for exactly 128 cycles and passes follow each other with
no gap within a frame, across tile boundaries included, when every tile has at least one pass, so such a frame with
``P`` passes writes its label tiles for ``128*P`` cycles. A tile's first pass follows the drain through the label tile's
earlier contents word by word, and at full rate the drain is far enough ahead that it never waits. While ``label_ready``
is low the drain stops, and a first pass that has caught up with it stops at the same word.

A tile that no box meets still takes 128 cycles of drain, which overlaps the passes of the tiles after it. At full rate
each such tile can pause the label writes of the next tile with passes by up to 128 cycles, and the label port idles
for at most 8 cycles of the pause. The window of the next tile with passes starts to load only after the last pass
before the tile that no box meets has read its own window, because the engine holds two windows. This costs up to 76
cycles for one such tile and 102 for each further one in a row. Where the drain is behind, the first pass also waits
for it, up to the 128 cycles of drain of each such tile.

Between frames the label writes pause while the next list is taken and its first tile is scanned. With ``N`` records in
the next list, and a last tile in the current frame that some box meets, the pause from the last label-tile write of one
frame to the first of the next is at most ``6*N + 32`` cycles. Each tile that no box meets at the end of a frame can add
up to 128 cycles.

Latency
-------

A window word read reaches its probability-tile write within 12 cycles for the later pixel of the pair, and 11 for the
earlier one. The limit is 13.
