Bocholt-LLSC interface specification
====================================

Bocholt-LLSC receives market-data ticks, looks up the quoted instruments
that each source instrument leads, scales the move by a per-edge beta and
adds the result into a per-target accumulator. When a target's accumulator
has moved by at least its threshold since the value was last published, the
block sends a reprice event to the quote engine. This document gives what is
seen at the top-level ports and registers, fully enough to verify the block
from it. The reference model in ``model/`` implements it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, 1,778 ps, rising edges on every second ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control-domain reset, active low
   * - ``tick_tvalid``
     - in
     - 1
     - ``clk``
     - AXI4-Stream tick input
   * - ``tick_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``tick_tdata``
     - in
     - 64
     - ``clk``
     - tick, see `Tick format`_
   * - ``reprice_valid``
     - out
     - 1
     - ``clk``
     - reprice event stream to the quote engine
   * - ``reprice_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``reprice_data``
     - out
     - 64
     - ``clk``
     - event, see `Reprice format`_
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - 
     - ``ctl_clk``
     - AXI4-Lite slave, see `Control interface`_
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - shift
     - bypasses the reset synchronisers, so that the tester controls both resets
   * - ``scan_in``
     - in
     - 40
     - shift
     - chains 7 to 0 are the top level's, chains 8p+15 to 8p+8 partition p's
   * - ``scan_out``
     - out
     - 40
     - shift
     -

In functional operation ``scan_en`` and ``test_mode`` are held at 0.

Both streams follow the AXI4-Stream handshake: a transfer happens on a rising
edge of ``clk`` where valid and ready are both 1, and a source holds its data
stable from the cycle that it raises valid until the transfer. ``tick_tready``
may depend on nothing but internal state, so a source may wait for it before
raising ``tick_tvalid``.

Tick format
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:32
     - ``sequence``
     - tick sequence number, returned in the tick's events
   * - 31:16
     - ``move``
     - signed Q1.15 normalized move of the source instrument
   * - 15:12
     -
     - reserved, must be 0, ignored
   * - 11:0
     - ``source``
     - source instrument, 0 to 4,095

Reprice format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:35
     - ``sequence``
     - low 29 bits of the tick's sequence number
   * - 34:24
     - ``target``
     - global target {partition[1:0], local target[8:0]}
   * - 23:0
     - ``value``
     - signed accumulator value after the update that caused the event

The sequence field wraps, since it holds 29 of the tick's 32 bits (about
every 0.48 s at one tick per cycle). The quote engine orders events by their
position in the stream, never by this field.

Operation
---------

Tables
~~~~~~

Three tables define the function. They are loaded over AXI4-Lite while the
engine is stopped (``CTRL.RUN`` = 0).

The index has one entry for each source instrument:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - description
   * - ``base``
     - 11
     - first edge of the source, shared by all partitions
   * - ``count[p]``
     - 7 each
     - number of edges of the source in partition p, 0 to 127

An index entry is stored as one 39-bit word with ``base`` in bits 10:0 and
``count[0]`` to ``count[3]`` in bits 17:11, 24:18, 31:25 and 38:32, so bits
38:11 hold bits 27:0 of register word 1 (see `Address map`_).

Each partition p owns the 512 targets 512p to 512p+511 and holds 2,048 edges.
Edge e of partition p is

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - description
   * - ``target``
     - 9
     - local target, 0 to 511
   * - ``beta``
     - 16
     - signed beta

Each target has an accumulator entry:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - description
   * - ``value``
     - 24
     - signed running value
   * - ``published``
     - 24
     - signed value of the last event sent for this target
   * - ``threshold``
     - 16
     - unsigned reprice threshold, in units of 256 value LSBs

Tick processing
~~~~~~~~~~~~~~~

A tick with source s, move m and sequence q is processed as follows. Let the
index entry of s hold ``base`` and ``count[p]``. For each partition p, the
tick uses the edges ``(base + i) mod 2048`` for i = 0 to ``count[p]`` - 1, in
that order (edge order). For each such edge, with local target t and beta b:

1. The product is P = m x b, a signed 32-bit number.
2. The update is P / 256 rounded to the nearest integer, with halves rounded
   away from zero: ``u = (P + 127 + (P >= 0)) >>> 8``. It lies within
   -4,194,304 to +4,194,304, and the update of -m is exactly -u.
3. The new value is ``value + u``, saturated to the 24-bit signed range
   -8,388,608 to +8,388,607, and is written back.
4. The difference ``d = new value - published`` is formed in 25 bits, so
   that it never wraps. If ``|d| >= threshold x 256``, the update is an
   event: ``published`` is set to the new value, and a reprice event
   {q[28:0], {p, t}, new value} is sent. A threshold of 0 gives an event on
   every update, including one that leaves the value unchanged.

Every update sees the result of every earlier update, as if all of them were
applied one at a time in tick order and, within a tick and partition, in edge
order. This holds for two edges of one tick that name the same target and
for updates in consecutive ticks.

A tick whose counts are all 0 changes nothing and sends no event.

Event order
~~~~~~~~~~~

Ticks are numbered in the order in which they are accepted. Every event of a
tick is sent before any event of a later tick. Within a tick, the events of
one partition are sent in edge order. The order between the events of
different partitions within a tick is free, and a checker must accept any
interleaving.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block accepts one tick per cycle as long as

* every partition's edges of a tick number at most four and fall in four
  distinct sub-banks (local target bits 1:0), and
* no run of consecutive ticks holds more than 16 events beyond its number
  of ticks, and ``reprice_ready`` is held at 1.

A tick with more edges in a partition takes one cycle there for each group of
four. A group whose edges share a sub-bank issues in steps, each the longest
run of its remaining edges, in edge order, whose sub-banks are distinct, so
sub-banks {0, 1, 0, 1} take two cycles. Held edges never join the next
group. The core accepts ticks as long as its internal buffers have
room, so ``tick_tready`` falls only after such a burst has filled them.

With the pipeline idle and ``reprice_ready`` at 1, the first event of a tick
is transferred at most 22 ``clk`` cycles after the tick, counted from the
``clk`` edge at which the tick is transferred to the edge at which the event
is transferred. The design takes 19 cycles, the largest figure of the
testbench's ``latency`` run.

Control interface
-----------------

AXI4-Lite slave on ``ctl_clk`` with 18-bit byte addresses and 32-bit data.

.. list-table::
   :header-rows: 1

   * - signals
     - dir
   * - ``axil_awvalid``, ``axil_awaddr[17:0]``, ``axil_wvalid``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bready``
     - in
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp[1:0]``
     - out
   * - ``axil_arvalid``, ``axil_araddr[17:0]``, ``axil_rready``
     - in
   * - ``axil_arready``, ``axil_rvalid``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out

The protection signals are not implemented. The slave executes one access
at a time, and it takes AW, W and AR only while no access is executing and
neither a read nor a complete write is held, so a request presented during
an access waits at the ports. A write needs both its address and its data,
which may arrive in either order, and a read can go ahead of a write whose
other half has not yet arrived. When the slave is idle and a complete write
and a read are presented together, the write is executed first. The response is given once the access
has taken effect: a table write has been written to its macro, and a read's
data has been returned from it. A register access is executed at the
``ctl_clk`` edge one cycle before its BVALID or RVALID rises.

Responses are OKAY (00), SLVERR (10) or DECERR (11). An access answered
with SLVERR or DECERR changes nothing, and a read so answered returns 0.
An address is in the map when the 32-bit word that holds it is, and DECERR
is checked first. For example, 0x10001 answers SLVERR and 0x3000D answers
DECERR, whatever the strobe.

* DECERR: the word that holds the address is not in the map below.
* SLVERR: the address is not a multiple of 4, or a write's ``wstrb`` is not
  4'b1111.
* SLVERR: an access to a table, or a write of 1 to ``BIST_CTRL.START``,
  unless the core is ready for it: ``CTRL.RUN`` is 0, ``STATUS.IDLE`` is 1,
  ``STATUS.BIST_BUSY`` is 0 and ``STATUS.CORE_RESET`` is 0.
* SLVERR: a write of 1 to ``CTRL.RUN`` while ``STATUS.BIST_BUSY`` or
  ``STATUS.CORE_RESET`` is 1, or while a table access is still under way in
  the core, which can only follow a control reset.
* Writes to read-only registers and bits are ignored and answered OKAY.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - description
   * - 0x00000 to 0x00027
     - registers
     - see `Registers`_
   * - 0x10000 + 8s + 4w
     - index entry s, word w
     - w = 0: ``base`` in bits 10:0; w = 1: ``count[3]`` in 27:21, ``count[2]`` in 20:14, ``count[1]`` in 13:7, ``count[0]`` in 6:0
   * - 0x20000 + 0x2000p + 4e
     - edge e of partition p
     - ``target`` in bits 24:16, ``beta`` in 15:0
   * - 0x30000 + 0x2000p + 16t + 4f
     - accumulator of local target t in partition p
     - f = 0: ``value``; f = 1: ``published``; f = 2: ``threshold``; f = 3 is not mapped

Table fields are right-aligned. A write takes the field's bits and changes no
other field of the entry. A read returns the field in the same bits with the
other bits 0, except that ``value`` and ``published`` are sign-extended to 32
bits. Edge bits 31:25 are stored and read back, and have no effect.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x4C4C5343
   * - 0x04
     - ``CTRL``
     - RW
     - 0: ``RUN``
   * - 0x08
     - ``STATUS``
     - RO
     - 0: ``IDLE``, 1: ``BIST_BUSY``, 2: ``CORE_RESET``
   * - 0x0C
     - ``FLAGS``
     - RW1C
     - 0: ``CORE_RESET_SEEN``
   * - 0x10
     - ``BIST_CTRL``
     - RW
     - 0: ``START`` (reads 0), 1: ``ALL``
   * - 0x14
     - ``BIST_STATUS``
     - RO
     - 0: ``DONE``, 1: ``FAIL``, 2: ``ABORTED``
   * - 0x18
     - ``BIST_FAIL``
     - RO
     - 25:0, one bit for each macro, see `Memory BIST`_
   * - 0x1C
     - ``TICK_COUNT``
     - RO
     - ticks accepted, wraps
   * - 0x20
     - ``EVENT_COUNT``
     - RO
     - reprice events sent, wraps
   * - 0x24
     - ``LANES``
     - RO
     - multiply lanes per partition

Offsets not listed in 0x00 to 0x27 read 0 and ignore writes, with OKAY.
Bits not listed read 0.

``RUN`` = 1 lets the core accept ticks. ``RUN`` = 0 holds ``tick_tready``
at 0 from the ``clk`` edge at which BVALID of the write rises, so no tick is
accepted after that edge. Ticks already accepted are processed and their
events are sent. ``IDLE`` is 1 when no accepted tick is still in the core,
no table access is under way there and the reprice output holds no event.
``BIST_BUSY`` is 1 from the cycle after an accepted ``START`` until every
BIST engine has finished, and it stays 1 for at most 4 ``clk`` cycles more
than the longest engine's count (see `Memory BIST`_). ``CORE_RESET`` is 1
while any part of the core domain is in reset (see `Resets`_).
``CORE_RESET_SEEN`` is set by every core reset, including the first one after
power-up, and cleared by writing 1 to it. A write of 1 executed during a core
reset, or at the edge at which that reset counts as seen (see `Resets`_),
leaves the flag set.

``TICK_COUNT`` and ``EVENT_COUNT`` live in the core domain and are cleared
by ``rst_n``. A read returns the number of ticks or events transferred at
least two ``clk`` edges before the ``ctl_clk`` edge at which the read is
executed. ``LANES`` reads 4.

Memory BIST
~~~~~~~~~~~

Writing ``BIST_CTRL`` with ``START`` = 1 runs March C- on all 26 macros at
once. ``ALL`` selects the data backgrounds: 0 runs the solid pair (all zeros,
all ones) on every macro, 1 runs every background of the optimal controlled
random test (Mrozek and Yarmolik, *Controlled generation of optimal random
tests*, section on the construction of the test and its Table 1). For a word
of N bits the backgrounds are, in order, all zeros, all ones, and for each
block size b = 2^(k-1), 2^(k-2), ..., 1 with k = ceil(log2 N) a pattern whose
bit i is 1 where ``floor(i / b)`` is even, followed by its complement. That
gives 16 backgrounds for the 128-bit edge macros and 14 for the 64-bit and
39-bit macros.

For each background D, March C- writes D as its 0 and the complement of D as
its 1: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
up (r0). A read that differs from the expected word sets the macro's fail
bit, and ``BIST_FAIL`` shows each fail bit as soon as it is set. The accumulator macros run during the edge macros' sweep with the low 64
bits of the edge backgrounds and the addresses above 127 skipped, so each
partition takes 16 x 10 x 256 = 40,960 cycles with ``ALL`` = 1 and 5,120
with ``ALL`` = 0. The index pair takes 286,720 and 40,960 cycles.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - macro
   * - 0, 1
     - index bank 0, bank 1
   * - 2 + 6p
     - partition p edge macro, even rows
   * - 3 + 6p
     - partition p edge macro, odd rows
   * - 4 + 6p + k
     - partition p accumulator sub-bank k, k = 0 to 3

A write with ``START`` = 0 only stores ``ALL``, and a refused ``START``
leaves ``ALL`` unchanged. The response to an accepted ``START`` is given once
every engine has started. A ``START`` met by a core reset before its
response is answered OKAY once the core has taken it, with ``BIST_STATUS``
then reading ``ABORTED`` (BIST may have run, so the tables must be loaded
again), and otherwise SLVERR, with no table word changed. An accepted
``START`` clears ``DONE``, ``FAIL``, ``ABORTED`` and ``BIST_FAIL``. A core
reset clears ``DONE``, ``FAIL`` and ``BIST_FAIL``, and sets ``ABORTED`` if
BIST was running. A control reset clears ``ABORTED``, so a reset of both domains
leaves it at 0 (see `Resets`_). When the last engine finishes, ``DONE`` is
set and ``FAIL`` is the OR of ``BIST_FAIL``. BIST overwrites every table, so
the tables must be loaded again afterwards. Each March C- run ends with every
word holding its background, so a completed BIST leaves every table word at
the last background: all ones with ``ALL`` = 0, and with ``ALL`` = 1 the
complement of the block pattern of block size 1 (bit i is 1 where i is odd).
With ``ALL`` = 0 an edge read then returns 0xFFFFFFFF, for example, and with
``ALL`` = 1 an index entry reads 0x2AA in word 0 and 0x5555555 in word 1.
While BIST runs, ``RUN`` cannot be set, tables cannot be accessed and a
second ``START`` is refused, each with SLVERR.

Clocks
------

``ctl_clk`` is divided from the core clock outside the block, so the two are
synchronous and the paths between them are timed as ordinary paths. The
block is signed off with up to 30 ps between the arrival of a ``ctl_clk``
edge and the ``clk`` edge that it coincides with, early or late, at the
block's pins. The integrator must hold the two pins within that skew.

Resets
------

Both resets are asynchronous at the pins. Each is synchronised by two flops
in its own domain and then acts synchronously. Assert both together at
power-up.

.. list-table::
   :header-rows: 1

   * - 
     - ``rst_n``
     - ``ctl_rst_n``
   * - minimum low time
     - 8 ``clk`` cycles
     - 4 ``ctl_clk`` cycles
   * - clears
     - the tick pipeline, tags, FIFOs, the merge and the reprice output; any
       BIST run; ``TICK_COUNT``, ``EVENT_COUNT``; and ``CTRL.RUN``
     - the AXI4-Lite slave, ``CTRL``, ``FLAGS``, ``BIST_CTRL``,
       ``BIST_STATUS.ABORTED``
   * - keeps
     - the three tables, the control registers other than ``RUN``
     - the core domain: ticks in flight, a running BIST, a table access
       under way (its response is dropped)
   * - during the reset
     - ``tick_tready`` = 0, ``reprice_valid`` = 0, ``STATUS.CORE_RESET`` = 1
     - every AXI4-Lite ready and valid output is 0 from 2 ``ctl_clk`` cycles
       after ``ctl_rst_n`` falls, and ``tick_tready`` is 0 from at most 3

A core reset takes effect at the ports at most 3 ``clk`` cycles after
``rst_n`` falls, and inside the partitions at most 4. It ends at most 3
``clk`` cycles after ``rst_n`` rises in the top and 4 in the partitions, and
``STATUS.CORE_RESET`` reads 0 from the next ``ctl_clk`` edge after that. A
table access during which a core reset starts answers SLVERR with read data
0, and a write may or may not have reached its table. Events in flight are lost, but
the accumulators keep the updates that caused them, including ``published``.
After a core reset, software must therefore reload ``value`` and
``published`` of every target and resynchronise the quote engine before it
sets ``RUN`` again. ``CORE_RESET_SEEN`` tells it that this is needed. A core
reset during BIST stops it and sets ``BIST_STATUS.ABORTED``.

A control reset clears ``RUN``, so the core stops accepting ticks, but the
core finishes what it holds. The control reset takes effect at the
``ctl_clk`` edge from which the AXI4-Lite outputs are 0. AXI4-Lite accepts a
new access from the first ``ctl_clk`` cycle after the control reset ends, at
most 3 ``ctl_clk`` cycles after ``ctl_rst_n`` rises. A table access that was
under way still completes in the core, and ``STATUS.IDLE`` stays 0 until it
has, so a new table access in the first cycle after the reset receives
SLVERR while the old access is still under way, and never the old access's
data. Every write whose address and data the slave has taken is carried
out, also when a control reset follows, and the reset acts after it, so
``CTRL`` and ``BIST_CTRL`` read 0 afterwards. After such a write of
``RUN`` = 1, ticks may be accepted until ``tick_tready`` falls.

A core reset counts as seen by the control domain at the first ``ctl_clk``
edge at which ``STATUS.CORE_RESET`` reads 0, or at the first edge after the
control reset ends if that is later. A control reset that takes effect at or
before that edge leaves ``CORE_RESET_SEEN`` set, and one that takes effect
after it clears the flag.

In a reset of both domains, ``rst_n`` and ``ctl_rst_n`` are low at the same
time, each for at least its minimum length, and either may fall first. It
returns every register to its reset value and sets ``CORE_RESET_SEEN``,
whatever the block was doing.
The block cannot tell it from power-up, when the core's BIST busy flag
starts at a random value, so it keeps no record of a BIST run that the reset
stopped, and ``ABORTED`` reads 0 like the rest of ``BIST_STATUS``. Software
that resets both domains while BIST may be running must therefore reload
every table before it sets ``RUN``, as after power-up. Once both resets
have ended and ``STATUS.CORE_RESET`` reads 0, the registers read as below,
with either value of ``ALL`` and whether or not BIST or traffic was running.

.. list-table::
   :header-rows: 1

   * - register
     - value
     - reason
   * - ``CTRL``
     - 0
     -
   * - ``STATUS``
     - 0x1
     - the core reset empties the pipeline and stops BIST
   * - ``FLAGS``
     - 0x1
     - the core keeps its reset pending until the control domain acknowledges
       it, which happens only once both resets have ended, so
       ``CORE_RESET_SEEN`` is set whichever reset falls or rises first
   * - ``BIST_CTRL``
     - 0
     -
   * - ``BIST_STATUS``
     - 0
     - ``DONE``, ``FAIL`` and ``ABORTED`` are 0
   * - ``BIST_FAIL``
     - 0
     -
   * - ``TICK_COUNT``, ``EVENT_COUNT``
     - 0
     -
