Rorqual-FIE interface
=====================

Rorqual-FIE overrides nets in 16 faulty copies of an emulated design and
classifies the outcome of each fault. Every clk_emu cycle the emulator fabric
passes one 64-bit segment of each copy through the engine, which returns it a
fixed 7 cycles later with the active overrides applied. The engine compares the
strobes of the 16 copies with those of the golden copy, and writes one 64-bit
result record for every fault that it ran.

This page specifies what is seen at the ports and in the registers of
``fie_top``. Partition interfaces are in the plan (``doc/plan.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk_emu
     - in
     - Engine clock, 1.0 GHz. Every port but the register port is timed
       by it.
   * - rst_emu_n
     - in
     - Active-low reset of the clk_emu domain, asynchronous to both clocks.
   * - clk_reg
     - in
     - Register port clock, 200 MHz, asynchronous to clk_emu.
   * - rst_reg_n
     - in
     - Active-low reset of the clk_reg domain, asynchronous to both clocks.

Both clocks run while either reset is asserted. clk_reg may stop while no
access is in progress and neither reset is asserted. rst_emu_n must stay low for at
least 40 clk_emu cycles, and rst_reg_n for at least 8 clk_reg cycles. Each is
sampled by a two-stage synchronizer in its own domain, and rst_emu_n by a
second one in the clk_reg domain for the register port. load_ready and
result_valid are low within 4 clk_emu cycles of rst_emu_n falling, and the
whole clk_emu domain, partitions included, is in reset from the fifth edge.

Count the cycle in which rst_emu_n rises as cycle 0. The first segment, strobe
word or load entry that the clk_emu domain takes is sampled at the 9th rising
clk_emu edge after the release, which ends cycle 8 (the 10th edge when the
synchronizer's first stage resolves a cycle late), and load_ready is 1 in
that cycle. Register accesses reach the domain later, through the register
port's synchronizers. A segment presented earlier is lost, and does not
advance the slots' LFSRs. seg_out_data is undefined until the first segment
taken after reset leaves the engine.

A reset of the clk_emu domain alone:

- clears every slot, both fault-queue banks of every slice (their contents are
  lost), the load buffer, the record writer, both result buffers, the class
  counters, the histogram and every sticky flag and count;
- holds load_ready and result_valid low until the domain is out of reset;
- holds register accesses as described below;
- leaves the clk_reg domain alone: reg_rdata keeps its value.

reg_ack changes only at rising clk_reg edges. Of the rising clk_reg edges at
which rst_emu_n is low, reg_ack can rise only at the first (at the first two
when the synchronizer's first stage resolves a cycle late), and it is 0 from
the next one until the domain is out of reset. An access acknowledged by then
was performed before the reset, so a write of it is lost with the rest of the
domain's state. It is not performed again, even if reg_req stays high across
the reset. Any other access whose reg_req is high then, or rises during the
reset, is performed once the domain is out of reset and acknowledged as usual,
so its write takes effect after the reset.

A reset of the clk_reg domain alone:

- drives reg_ack and reg_rdata to 0 within 3 clk_reg cycles of rst_reg_n
  falling, and keeps them there while the reset lasts;
- aborts an access in progress. A write whose request had already reached
  the clk_emu domain may have taken effect; the host cannot tell, and should
  repeat it. A read has no side effect, so an aborted read is harmless.
- leaves the clk_emu domain alone: segments, slots, queues, records and
  counters carry on.

An access that starts in the first clk_reg cycle after rst_reg_n rises is
served normally.

Segment path
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - seg_in_data[1023:0]
     - in
     - One 64-bit segment of each faulty copy. Copy c is
       seg_in_data[64c+63:64c].
   * - seg_in_index[9:0]
     - in
     - Segment index: which 64 nets of the emulated design the segment
       holds. The same for all 16 copies.
   * - seg_in_step[15:0]
     - in
     - Emulation step of the segment, counted from 0 at the start of the
       window.
   * - seg_in_valid
     - in
     - The segment is valid. There is no backpressure.
   * - seg_out_data[1023:0]
     - out
     - The segment with its overrides applied, 7 cycles after it entered.

A segment whose seg_in_valid is 1 in cycle t (sampled at the rising edge that
ends cycle t) appears on seg_out_data in cycle t+7, and seg_out_data then keeps
that value until the next valid segment reaches the output. The latency is 7
cycles for every valid segment, whatever bubbles lie between segments, and is
the same in the base revision and the final RTL drop. seg_in_data of an
invalid cycle is ignored.

Copy c's output is its input with its fault's overrides applied::

    out = (data & ~force_enable | force_value & force_enable) ^ flip

where, over the copy's active slots that act in this cycle,

- force_enable is the OR of the bit masks of stuck-at-0 and stuck-at-1 slots,
- force_value is the OR of the bit masks of stuck-at-1 slots, so stuck-at-1
  wins where both force one bit,
- flip is the OR of the bit masks of single-cycle and intermittent flip slots,
  applied after forcing.

A slot's bit mask has the one bit that its entry names, with one exception
in the final RTL drop (see `Burst flips`_).

Burst flips
~~~~~~~~~~~

The final RTL drop adds adjacent multi-bit upsets. A copy takes the burst
width from its slice's SLICE_CONFIG.BURST at the moment its fault's first
entry is loaded into a slot, and keeps it until the copy is next loaded.
Every flip slot of that fault (models 2 and 3) then has a mask of BURST + 1
adjacent bits, from the entry's bit upward. A burst that would pass bit 63
ends there, so a 4-bit burst from bit 62 flips bits 62 and 63 only. Stuck-at
slots keep their one-bit mask. For example, with BURST = 2 an entry for bit 9
flips bits 9, 10 and 11 whenever it acts. A change of BURST affects only
faults whose first entry is loaded after it.

In the base revision BURST reads 0 and every mask has one bit.

When a slot acts
----------------

A slot holds one queue entry (see `Fault queue entry`_). For a valid segment
with index ``index`` and step ``step``, the slot matches when its entry's
segment equals ``index``, ``step >= start``, and either duration is 0 or
``step < start + duration`` (the sum is taken without overflow). A slot acts
in a matching cycle as follows, and only while SLICE_CONFIG.INJECT_ENABLE of
its slice is 1:

.. list-table::
   :header-rows: 1

   * - Model
     - Code
     - Acts
   * - stuck-at-0
     - 0
     - in every matching cycle
   * - stuck-at-1
     - 1
     - in every matching cycle
   * - single-cycle flip
     - 2
     - in its first matching cycle only; it never acts again until it is
       reloaded. That cycle uses it up even while INJECT_ENABLE is 0.
   * - intermittent flip
     - 3
     - in each matching cycle in which its LFSR's top byte is below the
       entry's rate

A fault has fired once any of its slots has acted. The step of the first such
segment is the fault's first-firing step.

Intermittent firing
~~~~~~~~~~~~~~~~~~~

Every slot has a 31-bit linear-feedback shift register. One step of it is::

    s' = {s[29:0], s[30] ^ s[27]}          (polynomial x^31 + x^28 + 1)

The register takes 8 steps in every cycle that carries a valid segment, in
every slot whether loaded or not, and keeps its state across windows and
reloads. For the n-th valid segment after reset (n = 0, 1, ...) a slot decides
with the state ``A^(8n) * seed`` (the seed advanced 8n steps), and an
intermittent slot acts when ``s[30:23] < rate``. A rate of 0 never acts, and a
rate r acts with probability r/256 to within 2^-23. This is the comparison of
a pseudo-random number with a binary value that Gaines describes ("Stochastic
Computing Systems", section 4.16) and that Duarte et al. use for their
stochastic number generators ("Stochastic Theater: Stochastic Datapath
Generation Framework for Fault-Tolerant IoT Sensors", section II.C).

Slot g of the engine, with ``g = 24 * slice + 6 * copy_in_slice + slot``,
starts from a seed that ``scripts/seeds.py`` computes: the state reached from
state 1 after an offset near ``(g + 1/2) * (2^31 - 1) / 96`` steps. The table
holds seeds for six slots per copy, the most that SLOTS allows, and a build
with fewer slots uses the first SLOTS seeds of each copy.

A state is sparse when at most 4 of its 31 bits are 1. After a sparse state
the register stays nearly empty for a long stretch, because each one spreads
only through the taps, and the top byte is far too often below a small rate.
State 1 and the states 2^29, 2^30 and 3 * 2^29 steps on are sparse, and the
half spacing puts each of them about 11.2 million steps from the nearest
nominal point. Other sparse states lie near offsets of the form m * 2^k, and
some nominal points fall on them. Slot 1's nominal point is 2^25 - 1 steps
on, the state 31'h00008081 of three ones, from which a slot at rate 16 fires
47 times in its first 256 valid segments where 16 are expected.

Each offset is therefore moved from its nominal point by the fewest steps,
taken in the order +0, +1, -1, +2, -2, and so on, for which

- no sparse state lies within 32,768 steps (4,096 cycles) of the seed on
  either side, so that the slot neither starts in a sparse state's stretch
  nor reaches one in its first 4,096 valid segments,
- over the slot's first 256, first 4,096 and first 65,536 valid segments, its
  decisions at rates 1 and 16 lie within 4 standard deviations of rate/256,
  and
- the top bytes of every pair of slots, in the same cycle and one cycle
  apart, are linearly independent functions of the common state, so that no
  two slots' firing decisions are correlated in those cycles.

The slice numbers come from the top, so the four placements of the one slice
layout start from different seeds.

Fault queue entry
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - fault id
     - Consecutive entries with one fault id form one fault.
   * - 51:42
     - segment
     - Segment index to match.
   * - 41:36
     - bit
     - Bit in the 64-bit segment.
   * - 35:34
     - model
     - 0 stuck-at-0, 1 stuck-at-1, 2 single-cycle flip, 3 intermittent flip.
   * - 33:18
     - start
     - First step in which the entry acts.
   * - 17:8
     - duration
     - Steps in which it acts; 0 means to the end of the window.
   * - 7:0
     - rate
     - Intermittent flip only: firing probability rate/256 per matching
       cycle.

Fault-list load
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - load_valid
     - in
     - An entry is offered.
   * - load_data[63:0]
     - in
     - The entry.
   * - load_ready
     - out
     - The engine takes an offered entry. Driven from a register.

An entry transfers at a rising clk_emu edge where load_valid and load_ready
are both 1. It goes to the slice that LOAD_SELECT names at that moment, and is
written into that slice's fill bank. Each slice has two banks of 256 entries.
The slice, not the host, decides which bank is filled.

A write to LOAD_COMMIT commits the selected slice's fill bank. The commit
takes no place of its own in the load buffer. It is queued behind the entries
already taken, whatever waits there, and the write is acknowledged once it is
queued, within the usual 16 clk_reg cycles, with load_ready low until then.
The commit is ordered after every entry that transferred before the write's
reg_req rose, and before every entry that transfers after its reg_ack rose.
Entries that transfer while the write is in progress may fall on either side,
so the host stops loading during a commit. The same holds for a write to
LOAD_SELECT. A commit must hold whole faults: the load path does not look at
fault ids.

A commit reaches its slice once every entry taken before it has left the load
buffer. A commit acknowledged before a strobe_sig is in the refill that the
strobe_sig starts, unless it waits behind a closed fill bank. A second commit of a slice whose fill bank is closed, with no entry
for the slice since the first, is a commit of an empty fill bank and changes
nothing. Entries loaded between the two wait in the load buffer until the
slice opens its fill bank, and the second commit then commits the bank that
they fill.

load_ready is 0 while the clk_emu domain is in reset, while a commit is being
queued, while the load buffer is full, and once 256 entries have transferred
for the selected slice since its last commit. It can then stay 0 until the
host commits or selects another slice. One entry per cycle is sustained while
the selected slice has an open fill bank and the load buffer holds no entry
for a slice whose fill bank is closed, since such entries hold back every
entry behind them. They wait at the head of the 4-entry load buffer until
their slice opens its fill bank, so 2 entries waiting for slice 0 let only 2
entries for slice 1 in, although slice 1's fill bank is open.

After a commit the slice makes the committed bank its drain bank as soon as
at most two entries of its current drain bank are left, which the slice has
already read ahead, and opens the other bank for filling. Until
then entries for that slice wait in the load buffer. A slice therefore holds at
most one committed bank besides the one being drained.

Refill
~~~~~~

Slots are loaded only in a refill. A refill starts when a window ends (see
`Windows`_), and when the host writes START. The window end reaches the slices
4 cycles after strobe_sig, and the refill takes its first entry in the cycle
after that. At the start of a refill every slot of the slice retires and every
copy is idle, but for the case below. The refill then takes one entry per
cycle from the drain bank, switching to a committed bank when the drain bank
is empty:

- An entry that continues the fault being loaded (same fault id as the entry
  before it) goes to the next free slot of that copy. Once that copy's SLOTS
  slots are full, further entries of the fault are dropped, counted in
  DROP_COUNT, and flagged in the fault's record.
- Any other entry starts a fault in the next idle copy after the slice's
  round-robin pointer, which then moves to that copy. Copies are taken in
  the order pointer+1, pointer+2, and so on, modulo 4. The pointer is 3 after
  reset, so copy 0 is taken first.
- The refill ends when it meets a new fault and no copy is idle, or when the
  queue is empty. That fault waits for the next refill. Entries committed
  after the refill has ended also wait.

A window end or START that reaches a slice while its refill still runs
retires every copy except the one that the refill is loading. That copy keeps
its fault and the slots it has filled, the new refill goes on loading the
fault's remaining entries into it, and the fault runs in the next window and
gives its one record at that window's end. Its fired and late flags start
again from 0. A refill that starts at strobe_sig T and takes E entries still
runs when the window end of a strobe_sig up to T + E + 1 reaches the slice.
For example, if that refill starts with a fault of 30 entries, a strobe_sig
at T + 24 finds it still loading that fault. This can happen only in a
window without segments, because of the 16 + E gap.

A slot loaded while its slice has already seen a valid segment with a step at
or beyond the slot's start, since the window end or START that began the
refill, flags its fault's record as late. A slice sees a segment from the
2nd cycle after it enters. This happens only when segments arrive before the
refill has finished, that is, below the minimum gap. Each slot is loaded in
the cycle its entry is taken, so a refill of 4 x SLOTS entries takes
4 x SLOTS cycles, and one slot refill per slice per cycle is sustained.

Strobes and windows
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - strobe_copy[511:0]
     - in
     - One 32-bit strobe word per faulty copy; copy c is
       strobe_copy[32c+31:32c]. Bits 15:0 are functional outputs, bits
       31:16 safety-mechanism alarms.
   * - strobe_golden[31:0]
     - in
     - The golden copy's strobe word.
   * - strobe_valid
     - in
     - The 17 words are valid.
   * - strobe_sig
     - in
     - With strobe_valid, the words are the window-end state signatures,
       and this cycle closes the window.

Windows
~~~~~~~

A window runs from the first strobe word after the previous window closed up
to and including the cycle with strobe_valid and strobe_sig both 1. The step of
a strobe word is the number of strobe words (strobe_valid without strobe_sig)
earlier in the same window, so the first has step 0. The fabric numbers
seg_in_step on the same scale. Steps are 16 bits wide, and a first mismatch at step
0xFFFF would read as none, so a window holds at most 65,535 strobe words.

The fabric must keep three distances:

- strobe_sig comes at least 8 cycles after the last valid segment of the
  window, so that every firing of the window is in its records;
- the next window's first valid segment comes at least 16 + E cycles after
  strobe_sig, where E is the number of queue entries that the refill takes
  (E = 4 x SLOTS = 16 when every fault has SLOTS entries, so 32 cycles at
  SLOTS = 4);
  STATUS.WINDOW_READY shows that every slice has finished its refill;
- consecutive strobe_sig cycles are at least 24 cycles apart. A window that
  closes earlier than that may find the records of the previous one still
  being written: those not yet written are discarded, and OBS_STATUS.OVERRUN
  is set.

Classification
~~~~~~~~~~~~~~

For every copy the engine watches each strobe word of the window. A functional
mismatch is a strobe word whose bits 15:0 differ from the golden word's, an
alarm mismatch one whose bits 31:16 differ. At strobe_sig, the signature
differs when any of the 32 bits differ. A copy's fault is then classified:

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - Rule
   * - safe
     - 0
     - no mismatch and equal signature
   * - detected
     - 1
     - at least one alarm mismatch
   * - residual
     - 2
     - no alarm mismatch, at least one functional mismatch
   * - latent
     - 3
     - no mismatch in any strobe word, but the signature differs

A record is written for every copy that held a fault in the window, in
ascending copy order, one per cycle. Copies without a fault give no record.
The engine takes the copies' fault state when the window end reaches the
slices, so every fault loaded by then is in the records, and the refill that
the window end starts cannot change them. A copy that a running refill is
still loading gives no record at that window end (see `Refill`_).

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - fault id
     - From the fault's first entry.
   * - 51:48
     - copy
     - 0 to 15.
   * - 47:46
     - class
     - As in the table above.
   * - 45:30
     - first mismatch
     - Step of the first strobe word with any mismatch; 0xFFFF if none.
   * - 29:14
     - latency
     - Detection latency: the step of the first alarm mismatch less the
       first-firing step, when the fault fired at or before that step;
       0xFFFF otherwise.
   * - 13
     - fired
     - The fault acted at least once.
   * - 12
     - dropped
     - The fault had more entries than SLOTS; the extra ones were dropped.
   * - 11
     - late
     - A slot of the fault was loaded after its start step had passed.
   * - 10
     - signature
     - The signature differed.
   * - 9
     - functional
     - At least one functional mismatch.
   * - 8
     - alarm
     - At least one alarm mismatch.
   * - 7:6
     - burst
     - BURST that the fault was loaded with, if at least one of its
       flip entries (model 2 or 3) was loaded into a slot, and 0 otherwise.
       Always 0 in the base revision.
   * - 5:0
     - reserved
     - 0.

Every record that the record writer produces updates the class counters, one
dropped for lack of buffer space included, and a record with a valid latency
adds one to histogram bin ``min(latency >> HIST_SHIFT, 31)``. Records
discarded by an early window end are not counted.

Result drain
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - result_valid
     - out
     - A record is offered. Driven from a register.
   * - result_data[63:0]
     - out
     - The record. Driven from a register.
   * - result_ready
     - in
     - The host takes the offered record.

A record transfers at a rising clk_emu edge where result_valid and
result_ready are both 1. Once result_valid is 1 it stays 1, with result_data
unchanged, until the record transfers. Records leave in the order in which
they were written. While the drain side is idle and result_ready is 1, the
first record of a window with R records is offered 18 + R cycles after its
strobe_sig, because the buffers swap once the window's records are written,
and the others follow one per cycle.

The observer writes records into the active one of two result buffers of 256
records. The other buffer is read out into a 16-record result buffer in the
top, which offers the records at the port. The drain side is every record
that has left the active buffer in a swap and that the host has not yet
taken, whether it is still in the inactive buffer, on its way to the top, in
the top's result buffer or offered at the port. The buffers swap once every
record of the inactive buffer has been read out into the top, even while the
top's result buffer still holds records, and either the active buffer holds
records and no window's records are still being written, or the active
buffer is full. The drain then offers every record of the newly inactive
buffer. A record that finds the active buffer full before the other has been
read out is dropped, counted in RECORD_DROPS, and sets
OBS_STATUS.RECORD_DROP. One record per cycle is sustained while the host
keeps result_ready at 1.

OBS_STATUS bits 21:13 count the records on the drain side. A record stays
counted for 2 cycles after it transfers, so a read of OBS_STATUS whose
reg_req rises after a transfer no longer counts that record.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - reg_req
     - in
     - Request, clk_reg domain.
   * - reg_we
     - in
     - 1 for a write.
   * - reg_addr[15:0]
     - in
     - Word address of a 32-bit register.
   * - reg_wdata[31:0]
     - in
     - Write data.
   * - reg_rdata[31:0]
     - out
     - Read data, valid while reg_ack is 1 after a read.
   * - reg_ack
     - out
     - Acknowledge.

The port is a four-phase handshake in the clk_reg domain. The host raises
reg_req with reg_we, reg_addr and reg_wdata, and holds all four until reg_ack
is 1. The engine performs the access in the clk_emu domain and raises reg_ack.
The host then lowers reg_req, and the engine lowers reg_ack. A new request may
rise once reg_ack is 0. With neither domain in reset, reg_ack rises within 16
clk_reg cycles of reg_req and falls within 8 of reg_req falling. reg_rdata is
loaded in the cycle reg_ack rises and holds until the next read is
acknowledged; after a write it holds its previous value. An access that holds
reg_req low again before reg_ack has risen breaks the protocol.

Addresses that no register below uses read as 0, and writes to them, and to
read-only registers, are acknowledged and have no effect.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - scan_en
     - in
     - 1 in scan shift; 0 in functional operation.
   * - scan_in[7:0]
     - in
     - Scan chain inputs.
   * - scan_out[7:0]
     - out
     - Scan chain outputs. 0 in the RTL, before the chains are stitched.

Registers
---------

All registers are 32 bits wide. Fields not listed read as 0.

Top, 0x0000 to 0x00FF
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x52460001 in both revisions. A host tells the final RTL drop
       from the base revision by writing SLICE_CONFIG.BURST and reading it
       back.
   * - 0x0001
     - STATUS
     - RO
     - bit 0 WINDOW_READY: no slice is refilling. A read whose reg_req
       rises after the strobe_sig cycle, or after START is acknowledged,
       shows the refill that it starts. bit 1 LOAD_IDLE: the load
       buffer is empty and no commit is pending. bits 7:4 FILL_OPEN: slice
       s has an open fill bank (bit 4+s).
   * - 0x0002
     - LOAD_SELECT
     - RW
     - bits 1:0: the slice that entries and commits go to. Reset 0.
   * - 0x0003
     - LOAD_COMMIT
     - WO
     - Any write commits the selected slice's fill bank. A commit of an empty
       fill bank, with LOAD_COUNT at 0, changes no bank.
   * - 0x0004
     - LOAD_COUNT
     - RO
     - bits 8:0: entries transferred for the selected slice since its last
       commit.
   * - 0x0005
     - START
     - WO
     - Any write starts a refill in every slice. Every slot retires without a
       record, but those of a copy that a running refill is loading (see
       `Refill`_), so START is for the first window of a campaign, written
       while no window runs.
   * - 0x0006
     - STEP
     - RO
     - bits 15:0: step of the next strobe word.

Slice s, 0x1000 + 0x100 x s, s = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - SLICE_STATUS
     - RO
     - bits 8:0 entries in the fill bank. bits 17:9 entries left to load
       from the drain bank, the two read ahead included. bit 18 fill bank open. bit 19 a committed bank waits. bit 20
       refill running. bits 24:21 copy c holds a fault (bit 21+c).
   * - 0x01
     - SLICE_CONFIG
     - RW
     - bit 0 INJECT_ENABLE, reset 1: slots act only while it is 1. bits 5:4
       BURST, reset 0, final RTL drop only: a flip acts on BURST + 1
       adjacent bits. In the base revision these bits are ignored and
       read 0. A write sets every field, so a host that changes one field
       writes the others back unchanged.
   * - 0x02
     - DROP_COUNT
     - RO
     - bits 15:0: entries dropped because their fault had more than SLOTS
       entries, modulo 2^16.
   * - 0x03
     - SLOT_COUNT
     - RO
     - bits 2:0: SLOTS, the number of override slots per copy, which is 4.

Observer, 0x2000 to 0x20FF
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - OBS_STATUS
     - RO
     - bit 0 OVERRUN (sticky): set when a window end discards records. bit 1
       RECORD_DROP (sticky). bit 2 records being written. bit 3 records being
       drained, 1 while bits 21:13 are not 0. bits 12:4 records in the active
       buffer. bits 21:13 records left to drain, those on the drain side
       (see `Result drain`_).
   * - 0x01
     - OBS_CONTROL
     - RW
     - bit 0 FLUSH: accepted and without effect, because the buffers already
       swap as soon as the inactive buffer has been read out and no records
       are being written; reads 0. bit 1 CLEAR, write 1: clear class counters,
       histogram, RECORD_DROPS and the sticky flags; reads 0. bits 11:8
       HIST_SHIFT, reset 0.
   * - 0x02
     - RECORD_DROPS
     - RO
     - bits 15:0: records dropped with both buffers full, modulo 2^16.
   * - 0x10 to 0x13
     - CLASS_COUNT
     - RO
     - Records of class safe, detected, residual and latent, modulo 2^32.
   * - 0x20 to 0x3F
     - HISTOGRAM
     - RO
     - Bin 0 to 31 of the detection latency, modulo 2^32.
   * - 0x40 to 0x42
     - BURST_COUNT
     - RO
     - Final RTL drop: records with burst 1, 2 and 3 (2-, 3- and 4-bit
       bursts), modulo 2^32. They count the same records as CLASS_COUNT,
       and CLEAR clears them. They read 0 in the base revision.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- All of a record's count updates take effect in one cycle: its class
  counter, its histogram bin, BURST_COUNT in the final RTL drop, and
  RECORD_DROPS and RECORD_DROP for a dropped record. A CLEAR in that cycle
  wins over all of them, so a record is counted in every one or in none.
- A read of a counter in the cycle it changes returns either value.
- A write to SLICE_CONFIG during traffic takes effect between two segments;
  segments that enter between the rise of reg_req and reg_ack may see either
  setting. A new BURST is taken by faults whose first entry is loaded after
  its reg_ack; a fault loaded while the write is in progress may take either
  width.
- START during a window retires every slot of every slice without records,
  but those of a copy that a running refill is loading. The observer's window
  carries on, so the records of faults that START loads during a window
  include mismatches seen before it.
