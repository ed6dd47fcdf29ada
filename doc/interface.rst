Corvus-RCE interface
====================

Corvus-RCE is the register controller of the head-control chip. It takes mark records from the camera mark
detector and the web encoder, estimates each color bar's register error, and fires the eight nozzle rows (two per
bar) at corrected web positions while it streams each row's line data out of its own line buffer. This note gives
everything that is seen at the ports and in the registers. It is the reference for the testbench and the
reference model, so every number that verification needs is given here, once.

Rows are numbered 0 to 7. Row ``r`` belongs to bar ``r / 2``. All cycle counts are ``clk_line`` cycles unless
another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_line``
     - in
     -
     - 76.8 MHz main clock (13.02 ns), 512 cycles per line at the 150 kHz maximum line rate
   * - ``clk_cam``
     - in
     -
     - 62.5 MHz mark detector clock (16.0 ns), asynchronous
   * - ``clk_img``
     - in
     -
     - 83.3 MHz image DMA clock (12.0 ns), asynchronous
   * - ``clk_ring``
     - in
     -
     - 25 MHz register ring clock (40.0 ns), asynchronous
   * - ``rst_line_n``, ``rst_cam_n``, ``rst_img_n``, ``rst_ring_n``
     - in
     - async
     - domain resets, asserted low asynchronously, released synchronously inside
   * - ``mark_data[63:0]``, ``mark_valid``
     - in
     - ``clk_cam``
     - mark records
   * - ``mark_ready``
     - out
     - ``clk_cam``
     - record accepted when ``mark_valid`` and ``mark_ready`` are high at a rising edge
   * - ``img_data[63:0]``, ``img_valid``, ``img_last``
     - in
     - ``clk_img``
     - image stream beats; ``img_last`` marks the last beat of an image line
   * - ``img_ready``
     - out
     - ``clk_img``
     - beat accepted when ``img_valid`` and ``img_ready`` are high at a rising edge
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``clk_ring``
     - register ring input
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``clk_ring``
     - register ring output
   * - ``enc_a``, ``enc_b``
     - in
     - async
     - web encoder quadrature
   * - ``head<r>_data[7:0]``
     - out
     - ``clk_line``
     - nozzle data beat, four nozzles of two bits
   * - ``head<r>_start``
     - out
     - ``clk_line``
     - high with the first of the 128 beats of a line
   * - ``head<r>_fire``
     - out
     - ``clk_line``
     - fire strobe, high for one cycle
   * - ``scan_en``
     - in
     - each chain's clock
     - scan shift enable; also forces every clock gate open, the SRAMs' own gates among them. 0 in
       functional mode
   * - ``scan_mode``
     - in
     - static
     - bypasses the reset synchronizers with the raw reset ports. 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - each chain's clock
     - scan chains; ``scan_out`` is 0 in the RTL and the chains are stitched in the layout

The four clocks run at these frequencies, with any phase relation.

Web position
------------

The web position is a 32-bit count of 1/512 line that wraps. Bits [31:9] count lines, bits [8:0] are the fraction.
Every comparison of two positions uses their 32-bit difference read as a signed number.

Encoder
~~~~~~~

``enc_a`` and ``enc_b`` pass each through a two-flop synchronizer. The decoder compares the synchronized pair
``{a, b}`` with its value one cycle earlier:

.. list-table::
   :header-rows: 1

   * - change of ``{a, b}``
     - step
   * - 00 to 10, 10 to 11, 11 to 01, 01 to 00
     - forward
   * - 00 to 01, 01 to 11, 11 to 10, 10 to 00
     - backward
   * - both bits change
     - illegal: ``ENC_ILLEGAL`` counts it, nothing else changes
   * - no change
     - none

``rst_line_n`` clears the synchronizers and the previous pair to 00 as well, so pins that are not at 00 when the
reset ends give one step (forward from 10, backward from 01) or one illegal change (from 11) once they have
passed the synchronizers.

A count is 128 position units, four counts per line. The encoder keeps these registers, all updated at each
rising edge of ``clk_line`` from their values in the cycle before:

- ``base``: 32 bits, the position of the last count; plus 128 on a forward step, minus 128 on a backward step.
- ``dir``: the direction of the last step (forward after reset).
- ``since``: 16 bits, cycles since the last step; 1 in the cycle after a step, then plus 1 a cycle, saturating at
  65535. Reset value 0.
- ``length``: 16 bits, the length of the last count; on a step it takes the value of ``since`` (65535 after reset).
- ``acc``: 17 bits, interpolation accumulator; 0 on a step.
- ``interp``: 7 bits, 0 to 127; 0 on a step.

In a cycle without a step, interpolation advances when ``interp`` is below 127 and ``since`` is at most
``OVERDUE_LIMIT``: ``acc`` becomes ``acc + 128``, and if that sum is at least ``length`` then ``acc`` becomes the
sum minus ``length`` and ``interp`` increases by one. At most one unit is added in a cycle. In any other cycle
``acc`` and ``interp`` hold.

The encoder's position register ``position`` is ``base + interp`` after a forward step and ``base - interp`` after a
backward step, registered. So the position never runs ahead of the web by more than 127 units, holds when the web
stops, never steps back while the web slows, and follows a reversal. The position register drives the bars, where
it is registered once more (``position_bar``). From an edge of ``enc_a`` or ``enc_b`` at the pin, a step changes
``position_bar`` after five rising edges of ``clk_line``: two synchronizer flops, ``base``, ``position`` and
``position_bar``.

Mark records
------------

A record is one 64-bit word on ``mark_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [63:62]
     - bar
     - 0 to 3
   * - [61:44]
     - along-web mark error ``z_a``
     - signed, 18 bits, 10 fraction bits, in lines
   * - [43:26]
     - lateral mark error ``z_l``
     - signed, 18 bits, 10 fraction bits, in nozzles
   * - [25:0]
     - encoder stamp
     - bits [25:0] of the web position when the mark was seen

The intake holds a single credit. ``mark_ready`` is high only while the credit is on the ``clk_cam`` side. A record
takes the credit. The credit returns to the ``clk_cam`` side through a synchronizer when that record's update has
ended, so ``mark_ready`` stays low for at most 140 cycles after an accepted record (update at ``LANES`` = 4 plus
the crossings both ways). After any reset of either side the ``clk_cam`` side holds no credit; the ``clk_line``
side issues one when it is out of reset and the estimator is idle, and ignores the end of an update that began
before the clear.

From the handshake at the pins to the reload of the bar's strobe targets a record takes at most 128 cycles. A
burst of records waits at the pins, so every accepted record meets this bound.

Estimator
---------

Each bar has a state ``x = (x0, x1, x2, x3)`` and a symmetric covariance ``P`` held as its ten upper entries
``P00 P01 P02 P03 P11 P12 P13 P22 P23 P33``:

- ``x0``: register offset in lines, positive when the bar prints downstream of its nominal place.
- ``x1``: web stretch, offset change per 1024 lines of travel.
- ``x2``: slip rate, stretch change per 1024 lines of travel.
- ``x3``: lateral walk in nozzles.

Fixed point
~~~~~~~~~~~

Every value is an 18-bit two's complement number with 10 fraction bits (raw range -131072 to 131071). The
constant ``ONE`` is raw 1024. An operation is

``r = sat( floor( (c * 1024 + s1 * a1 * b1 + s2 * a2 * b2 + 512) / 1024 ) )``

with the sum taken exactly, signs ``s1, s2`` of +1 or -1, a second product that may be absent (0), and ``sat``
clamping to the 18-bit range. ``c`` may be 0.

The reciprocal of ``S`` is raw 131071 when ``S`` is at most raw 8 (zero, negative or tiny), else
``floor(2^20 / S)`` in raw units.

Update per record
~~~~~~~~~~~~~~~~~

For a record of bar ``b`` with stamp ``t``, the elapsed interval ``f`` (raw) is 0 if the bar has no stamp yet,
else ``max(0, d >> 9)`` where ``d`` is ``t`` minus the bar's last stamp, modulo 2^26, read as a signed 26-bit
number and shifted arithmetically. ``f`` is thus the elapsed lines divided by 1024. The bar's last stamp becomes
``t`` and it then has a stamp. ``q0`` to ``q3`` are ``Q_OFFSET``, ``Q_STRETCH``, ``Q_SLIP``, ``Q_WALK`` and
``ra``, ``rl`` are ``R_ALONG``, ``R_LATERAL``.

The phases run in order. Within a phase every operation reads the values from before the phase, and temporaries
(``A..``, ``K0..K3``, ``y``, ``S``, ``inv``) hold from one phase to the next.

.. list-table::
   :header-rows: 1

   * - phase
     - operations
   * - 1, predict
     - ``A00 = P00 + f*P01``, ``A01 = P01 + f*P11``, ``P02 = P02 + f*P12``, ``P03 = P03 + f*P13``,
       ``A11 = P11 + f*P12``, ``P12 = P12 + f*P22``, ``P13 = P13 + f*P23``, ``x0 = x0 + f*x1``
   * - 2, predict
     - ``P00 = A00 + f*A01 + q0*f``, ``P01 = A01 + f*P02``, ``P11 = A11 + f*P12 + q1*f``, ``P22 = P22 + q2*f``,
       ``P33 = P33 + q3*f``, ``x1 = x1 + f*x2``
   * - 3, along
     - ``y = z_a - x0*ONE``, ``S = P00 + ra*ONE``
   * - 4, along
     - ``inv = reciprocal(S)``
   * - 5, along
     - ``Ki = Pi0 * inv`` for i = 0..3 (``Pi0`` is ``P0i``)
   * - 6, along
     - ``xi = xi + Ki*y`` for i = 0..3; ``Pik = Pik - Ki*P0k`` for the ten entries i <= k
   * - 7, lateral
     - ``y = z_l - x3*ONE``, ``S = P33 + rl*ONE``
   * - 8, lateral
     - ``inv = reciprocal(S)``
   * - 9, lateral
     - ``Ki = Pi3 * inv`` for i = 0..3
   * - 10, lateral
     - ``xi = xi + Ki*y`` for i = 0..3; ``Pik = Pik - Ki*Pk3`` for the ten entries i <= k

Each line of the table is one operation as defined above (``c`` is the first term, and ``P23`` is unchanged by
the predict). Phase 1 writes ``P02``, ``P03``, ``P12`` and ``P13`` in place, and phase 2 reads them back from there.
The result is exact: it does not depend on ``LANES`` or on the order in which the lanes take the operations.

At the end of the update the bar's new ``x0`` and ``x3`` are posted to the bar, which computes its corrections:

- along: ``C = TRIM - ((x0 + 1) >>> 1)``, in position units (``x0`` in lines times 512, rounded half up);
- lateral: ``L = (x3 + 512) >>> 10``, in whole nozzles.

Register accesses to the estimator are served while no update runs, or between two phases of an update. A record
that arrives while an access waits starts after it. An access that meets an update acts as if it came before phase
``n`` of that update, for some ``n`` from 1 to 10, or after the update's end; which ``n`` is free. So:

- a write of the updating bar's ``X`` or ``P``, or of ``Q`` or ``R``, is seen by phases ``n`` to 10, and a later
  phase that computes the same entry overwrites it. The posted ``x0`` and ``x3`` include its effect unless it came
  after the end;
- a write of the updating bar's ``X`` or ``P`` during the update clears the stamp that the record has just set, so
  the bar's next record uses ``f`` = 0;
- a read of the updating bar's ``X``, ``P`` or ``STAMP`` returns the value before phase ``n`` or after the end, and
  ``EST_STATUS`` shows the record's bar with busy set, or the end with the count advanced;
- an access to another bar's registers is exact, because an update reads and writes only its own bar.

Software that needs an exact result writes a bar's state and covariance only while no record of that bar is in the
estimator (``EST_STATUS``).

Strobe timers
-------------

Each row has a target register ``T``. While the bar's job runs, the row fires in the first cycle in which
``position_bar - T`` is zero or positive (signed), except in the cycle right after a fire. ``head<r>_fire`` is high
in the cycle after that cycle, for one cycle. A job's rows can fire from the cycle in which the bar takes ``JOB``.

The target of line ``p`` of a job is ``B + C``, where ``B = ORIGIN + ROW<i>_OFFSET + 512 * (p - START_LINE)``.
After a fire the row moves to the next line. ``B`` is formed when the job starts and then grows by 512 with each
fire, so ``ORIGIN``, ``ROW<i>_OFFSET`` and ``START_LINE`` are read only at the start, and a write of them during a
job acts from the next start. A target never comes less than 384 units (three quarters of a line) after the target
of the row's previous fire. So the target is

- ``B + C`` before the job's first fire;
- ``max(B + C, T_fired + 384)`` after it, with ``T_fired`` the target that fired last and ``max`` taken on the
  signed difference.

The target register follows ``B``, ``C`` and ``T_fired`` with one cycle of delay, so a new correction moves the
target one cycle after the bar takes it. A correction larger than the rule allows is applied in part, and the rest
on later lines.

Line buffers
------------

Image stream
~~~~~~~~~~~~

An image line is 128 beats of 64 bits: 16 beats for row 0, then 16 for row 1, and so on to row 7, with ``img_last``
on beat 127. Beat ``i`` of a row's 16 holds nozzles ``32 i`` to ``32 i + 31``, nozzle ``32 i + j`` in bits
``[2j+1:2j]``. A nozzle value of 0 does not fire; 1 to 3 are drop sizes.

Lines are numbered by a 16-bit line counter ``k`` in the writer. Software writes ``IMG_NEXT_LINE`` with the number
of the next line to be sent; each ``img_last`` then increments ``k``. A beat that holds a stalled writer when
``IMG_NEXT_LINE`` is written was taken before the write. It keeps its line number and its stall. A line that does
not end at beat 127 counts one framing error (``IMG_STATUS``), at its ``img_last``. Beats past 127 count as dropped.
Line numbers compare by their signed 16-bit difference.

The crossing delay is free. While it writes, the writer takes a beat at least every 4 cycles.

Slots
~~~~~

Each row's SRAM holds 16 line slots of 32 words. Line ``k`` goes into slot ``k mod 16``. Each row keeps ``q``, the
line whose data it sends next. When the writer meets the first beat of row ``r`` in line ``k``:

- if the bar's ``IMG_EN`` is 0, the row's beats are dropped;
- if ``k < q``, or ``k = q`` and the transfer of line ``q`` has started, the line is late and its beats are dropped;
- if ``k >= q + 16``, the writer stalls until the row's transfer of line ``k - 16`` has ended. The image FIFO then
  fills and ``img_ready`` falls, so a DMA that runs ahead waits;
- if a transfer that ran when ``IMG_EN`` was set still reads slot ``k mod 16``, the writer stalls in the same way
  until that transfer has ended;
- else the row's 16 beats are written, and the slot is marked complete after the last of them if line ``k`` is then
  neither late nor 16 or more lines ahead of ``q`` (a restart that moves ``q`` back can leave it so).

The first beat decides for all 16 beats of the row. A section that has begun is written to its end even when
``IMG_EN`` is cleared meanwhile. A section whose line becomes late meanwhile, because the row's transfer of line
``k`` starts before the last beat is written, leaves its slot incomplete: the line goes out as zeros and
``ROW<i>_LATE`` counts it. The crossing delays are open, so a line whose beats arrive close to the start of its
transfer may go either way, but it is never sent in part.

A stalled writer checks the row again every cycle. It writes the section once the transfer that reads slot ``k mod
16`` ends, and drops it once the bar's ``IMG_EN`` is cleared. An image clear withdraws the beat that it holds.

Each row's SRAM is clocked only in the cycles in which its row reads or writes it, through a clock gate
of its own whose enable is the SRAM's select, and in scan shift, when ``scan_en`` holds every gate open. A read
word is taken in the cycle after the read, with the SRAM's clock stopped in that cycle unless the row accesses it
again.

Stopping a bar never blocks the stream for the others, because a bar with ``IMG_EN`` at 0 drops its beats. Setting
``IMG_EN`` (0 to 1) sets both rows' ``q`` to ``START_LINE`` and empties all their slots. A transfer that runs at
that moment completes with its own line's data, but its end moves neither ``q`` nor a slot, so the next line sent
is ``START_LINE``. It is not a transfer of line ``q``, so it makes no line late, and until it ends no section is
written into the slot that it reads. The restart also wins over a transfer that ends in the cycle
of the write. The transfer after it belongs to the new job, even a waiting line that starts in that cycle, and its
end moves ``q`` as usual.

Head ports
~~~~~~~~~~

A row sends line ``q`` when its job starts (``JOB`` set) and after each fire. A transfer runs from the cycle of its
``head<r>_fire`` (or the cycle in which the bar took ``JOB``) to its last beat, and takes the slot's state and the
lateral shift in its first cycle. If slot ``q mod 16`` is complete then, the line's data is sent, else 128 beats of
zeros (non-firing) are sent and ``ROW<i>_LATE`` counts it. Either way the slot is emptied and ``q`` increments when
the transfer ends. ``head<r>_start`` is high 8 cycles after ``head<r>_fire`` (or after the cycle in which the bar
took ``JOB``), with beat 0, and the 128 beats follow back to back. ``head<r>_data`` is 0 outside a transfer.

A row's transfers never overlap. A fire whose ``head<r>_fire`` comes while the row's previous transfer runs, up to
its last beat, makes its line wait. Its transfer then runs from the cycle after that last beat, and its
``head<r>_start`` comes 9 cycles after the last beat instead of 8 cycles after the fire. This happens when the first
target of a job comes less than 136 cycles after the job's start, or when the web moves faster than 384 units in 136
cycles. A row holds one waiting line. A fire while a line already waits strobes as usual and counts in ``FIRES``,
but sends no line of its own, and ``q`` does not move for it.

Software can see a waiting line in ``BAR_STATUS`` [5:4] (bit 4 for row ``2b``, bit 5 for row ``2b + 1``). The bit is
set in the cycle of the fire's ``head<r>_fire`` and clears in the cycle after the running transfer's last beat, unless
a ``head<r>_fire`` in that cycle makes the next line wait.

Beat ``i`` carries output nozzles ``4 i`` to ``4 i + 3``, nozzle ``4 i + j`` in bits ``[2j+1:2j]``. With the row's
lateral shift ``s = L + ROW<i>_LAT_TRIM``, clamped to -511..511, output nozzle ``n`` shows stored nozzle ``n - s``,
and 0 where ``n - s`` is outside 0..511.

Register ring
-------------

The ring runs on ``clk_ring``. A frame is ``ring_in_frame`` high for 8 consecutive cycles carrying 8 bytes on
``ring_in_data``. Frames are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count
   * - 1
     - command: bit 0 write, bit 7 acknowledge, other bits passed unchanged
   * - 2, 3
     - address [15:8], [7:0]
   * - 4 to 7
     - data [31:24] to [7:0]

While active, the node repeats ``ring_in_frame`` and ``ring_in_data`` on ``ring_out_frame`` and ``ring_out_data``
exactly 24 cycles later, with these changes:

- A frame with acknowledge 0 and hop count 0 is executed by this node if the ``clk_line`` side is out of reset and
  no earlier access of this node is still open. It leaves with acknowledge 1. A read returns the register's value in
  bytes 4 to 7. A write is issued once byte 7 has arrived. It acts before its frame has left the node, 24
  ``clk_ring`` cycles after byte 7.
- A read whose value is not back when ``rst_line_n`` ends its access leaves as a frame that this node did not
  execute: hop count 255, acknowledge 0 and the other bytes as they arrived. The master sends it again after the
  reset. A write cut in the same way leaves with acknowledge 1, acted or not: the reset clears the registers in
  either case.
- Any other frame with acknowledge 0 leaves with the hop count decremented (modulo 256), so no later node executes a
  frame that this node did not.
- A frame with acknowledge 1 passes unchanged.

A read completes within the 24 cycles in every case, so one access at a time is always in time. A ring master keeps
one frame to this node in flight.

While ``rst_ring_n`` is low the node is a wire: ``ring_out_*`` equal ``ring_in_*``. After the reset the node becomes
active only in a cycle where ``ring_in_frame`` is low, so no frame is cut by the change. A frame that is inside the
node when ``rst_ring_n`` falls is lost.

Registers
---------

Registers are 32 bits. Unused bits read 0, and writes to read-only or unused addresses are ignored. Signed fields are
sign-extended when read. A write that clears a count (``ENC_ILLEGAL``, ``IMG_STATUS``, ``ROW<i>_LATE``) in the cycle
of a new event leaves that event counted, so the count reads 1.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - R
     - 0x52434531
     - block identification
   * - 0x0004
     - ``POSITION``
     - R
     - 0
     - web position (the encoder's ``position``)
   * - 0x0008
     - ``ENC_ILLEGAL``
     - R, write clears
     - 0
     - [15:0] illegal quadrature steps, saturating
   * - 0x000C
     - ``OVERDUE_LIMIT``
     - RW
     - 0x0800
     - [15:0] cycles after which a missing count freezes interpolation
   * - 0x0010
     - ``MARK_COUNT``
     - R
     - 0
     - [15:0] records that reached the ``clk_line`` side, wrapping
   * - 0x0014
     - ``IMG_NEXT_LINE``
     - RW
     - 0
     - [15:0] write: number of the next line sent, and ends ``RESYNC``; read: the writer's ``k``
   * - 0x0018
     - ``IMG_STATUS``
     - R, write clears counts
     - 0x00000001
     - [0] ``RESYNC``, [23:8] beats the writer dropped in ``RESYNC`` or past beat 127 (saturating), [31:24]
       framing errors (saturating). Beats that a bar drops (``IMG_EN`` at 0, late lines) are not counted here.
   * - 0x001C
     - ``GATE_STATUS``
     - R
     - 0
     - [0] estimator gate enable, [4:1] bar 0 to 3 gate enables

Bar registers
~~~~~~~~~~~~~

Bar ``b`` has its registers at 0x1000 + 0x100 * b. ``<i>`` is 0 for row ``2b`` and 1 for row ``2b + 1``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``BAR_CTRL``
     - RW
     - 0
     - [0] ``JOB``, [1] ``IMG_EN``
   * - 0x04
     - ``ORIGIN``
     - RW
     - 0
     - web position of line ``START_LINE`` for a row offset of 0
   * - 0x08
     - ``START_LINE``
     - RW
     - 0
     - [15:0] first line of the job
   * - 0x0C
     - ``TRIM``
     - RW
     - 0
     - [15:0] signed static along-web correction in position units
   * - 0x10, 0x14
     - ``ROW<i>_OFFSET``
     - RW
     - 0
     - [15:0] unsigned distance of the row behind ``ORIGIN`` in position units
   * - 0x18, 0x1C
     - ``ROW<i>_LAT_TRIM``
     - RW
     - 0
     - [9:0] signed static lateral shift in nozzles
   * - 0x20
     - ``BAR_STATUS``
     - R
     - 0x2
     - [0] job running, [1] idle, [3:2] transfer active per row, [5:4] line waiting per row
   * - 0x24, 0x28
     - ``ROW<i>_LATE``
     - R, write clears
     - 0
     - [15:0] lines sent as non-firing because they were incomplete, saturating
   * - 0x2C, 0x30
     - ``ROW<i>_NEXT_LINE``
     - R
     - 0
     - [15:0] ``q``
   * - 0x34
     - ``CORRECTION``
     - R
     - 0
     - along correction ``C`` (without ``TRIM`` when no record has arrived: ``C`` = ``TRIM``)
   * - 0x38
     - ``LATERAL``
     - R
     - 0
     - [9:0] signed lateral correction ``L``
   * - 0x3C
     - ``FIRES``
     - R
     - 0
     - [15:0] row 0 fires, [31:16] row 1 fires, wrapping

A bar is idle when its job is off, no transfer runs, no write to its buffers is pending and its fire outputs are low.
Clearing ``JOB`` stops the timers at once; a transfer in progress completes. A fire whose condition held in the job's
last cycle still goes out after the stop, and its line and any waiting line are sent. Setting ``JOB`` (0 to 1) sets
each row's ``B`` to its line ``START_LINE`` value, forgets ``T_fired`` and starts the transfer of line ``q``. ``C``
is recomputed from ``TRIM`` and the last posted ``x0`` whenever either changes.

Estimator registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x2000 to 0x200C
     - ``Q_OFFSET``, ``Q_STRETCH``, ``Q_SLIP``, ``Q_WALK``
     - RW
     - [17:0] process noise per 1024 lines
   * - 0x2010, 0x2014
     - ``R_ALONG``, ``R_LATERAL``
     - RW
     - [17:0] measurement noise
   * - 0x2018
     - ``EST_STATUS``
     - R
     - [0] busy, [2:1] bar of the record in the estimator, 0 while there is none, [31:16] updates completed,
       wrapping
   * - 0x2100 + 0x40 b, + 0x00 to 0x0C
     - ``X0`` to ``X3`` of bar ``b``
     - RW
     - [17:0] state
   * - 0x2100 + 0x40 b, + 0x10 to 0x34
     - ``P00 P01 P02 P03 P11 P12 P13 P22 P23 P33`` of bar ``b``
     - RW
     - [17:0] covariance
   * - 0x2100 + 0x40 b, + 0x38
     - ``STAMP`` of bar ``b``
     - R
     - [25:0] last stamp, [31] has a stamp

All estimator registers reset to 0. A write to any ``X`` or ``P`` register of a bar clears that bar's ``STAMP``
register (it reads 0), so the first record after it uses ``f`` = 0.

Where requests meet
-------------------

The table gathers every case in which two requests meet on one register, state or port, with its outcome. Where the
outcome depends on crossing delays that this note leaves open, it names every outcome allowed.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register write and estimator update of the same bar's ``X``, ``P``, or of ``Q``, ``R``
     - applied before one of phases 1 to 10 or after the end, which one free; a write of ``X`` or ``P`` clears the
       stamp (see Estimator)
   * - register read and estimator update of the same bar
     - the value before one of the phases or after the end
   * - register access and a record waiting to start
     - the access first, then the update
   * - write of ``ORIGIN``, ``ROW<i>_OFFSET`` or ``START_LINE`` while the job runs
     - the running job's targets do not move; the value acts from the next job start
   * - new correction and a fire in the same cycle
     - the fire uses the old target; the new correction counts from the next line, clamped as above
   * - ``JOB`` cleared and a fire due in the same cycle
     - the fire found in the job's last cycle goes out with its line; none after it
   * - ``JOB`` set while a transfer of the bar runs
     - the transfer completes, and the job starts once neither row has a transfer running or a line waiting
   * - fire while the row's transfer runs
     - the line waits and starts 9 cycles after the running transfer's last beat; one line waits at most
   * - image section and the transfer of the same line (one slot)
     - sent complete if its last beat is written before the transfer starts, else sent as zeros and counted late;
       never in part
   * - writer and head port on one SRAM port
     - the read wins; the write waits a cycle. Reads need 32 of the 512 port cycles of a line and writes 32, so
       both always fit
   * - ``IMG_EN`` cleared while the writer is in or stalled on the bar's section
     - a section that has begun is written; a stalled writer resumes and drops the section
   * - ``IMG_EN`` set while a transfer of the bar runs
     - the transfer completes with its own line and makes no line late; ``q`` is ``START_LINE`` afterwards, also
       when the transfer ends in the cycle of the write. A section for the slot that it reads waits for its end.
       The next transfer moves ``q`` as usual
   * - ``IMG_NEXT_LINE`` written while beats flow
     - the next beat taken after the write is beat 0 of that line
   * - clear of a count and a new event in the same cycle
     - the count reads 1
   * - ring frame for this node while its previous access is open
     - passed on with the hop count decremented
   * - ``rst_line_n`` during any of these
     - everything on ``clk_line`` is cleared: the update, the waiting line and the job are lost, and ``q`` and the
       counts return to 0
   * - ``rst_ring_n`` during a register write that meets an update
     - the write is already taken, so it completes as above; its reply is dropped
   * - ``rst_img_n`` while a row's section is written
     - the section's remaining beats never come, so the line goes out as zeros (see Slots)

Resets
------

Each reset acts at once on its own domain. A domain's logic acts from the third rising edge of its clock after its
reset port rises, or the fourth if the rise meets an edge. ``rst_line_n`` also clears the write side of each FIFO and
the ring side's readiness to execute at once, and each of these clears is released two edges of the far clock after
both resets are released inside. Every other foreign reset, at a FIFO's read side and at the ``clk_line`` side of
the ring crossing, reaches the far side only through a synchronizer in that side's clock, as a synchronous clear in
assert and release. The table gives what a reset of one
domain alone does, and its minimum length, which lets the slowest clock it must clear pass three edges. Every clock
runs during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low
   * - ``rst_line_n``
     - encoder, registers, estimator, bars, writer; the ``clk_line`` sides of all crossings; at once the write sides
       of the mark and image FIFOs and the ring port's readiness, so the ring's open access ends and no frame is
       executed; a read whose value is not back when ``rst_line_n`` ends its access leaves with hop count 255 and
       acknowledge 0. Jobs stop.
     - 200 ns
   * - ``rst_cam_n``
     - the mark FIFO's write side and the credit; through a synchronizer the FIFO's read side. An update in the
       estimator completes and its correction is posted, and the credit comes back once the estimator is idle.
     - 80 ns
   * - ``rst_img_n``
     - the image FIFO's write side; through a synchronizer its read side. This image clear withdraws a beat that the
       writer offered to a bar and that still waits for its grant. That beat is lost with the cut line and is not
       counted as dropped. The writer then drops and counts every beat offered until ``IMG_NEXT_LINE`` is written
       (``RESYNC``), and is never stalled behind an old beat. Rows whose lines are missing send non-firing data (see
       Slots).
     - 70 ns
   * - ``rst_ring_n``
     - the ring port, which becomes a wire; through a synchronizer the ``clk_line`` side of its crossing. An access
       that the ``clk_line`` side has already taken completes as it was issued, and its reply is dropped.
     - 200 ns

No port accepts a transfer while the logic behind it is in reset: ``mark_ready`` and ``img_ready`` are low while
either side of their crossing is in reset, and the ring node executes no frame while the ``clk_line`` side is in
reset. After ``rst_line_n`` or ``rst_img_n`` the writer is in ``RESYNC`` until ``IMG_NEXT_LINE`` is written.
