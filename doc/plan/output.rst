Scheduling and soft-bit output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler hands each burst descriptor from the front end to a lane. The
output unit takes the equalized data symbols of the lanes, turns them into
4-bit LLRs, packs them into 16-bit words and sends them on the soft-bit port,
followed by the status packet of the slot.

Scheduler
^^^^^^^^^

The scheduler keeps one work count for each lane in units of 480 symbols, so a
burst of width w adds w to the count of the lane that takes it. A burst goes
to the lane with the smallest count, and to the lowest lane on a tie. The
slot-end marker is copied into the queue of every lane and clears all counts,
and its missed-unit mask goes to the output unit, which keeps it until the
status packet of that slot.

Each lane has its own queue of 17 entries, enough for 16 bursts and the marker
of one slot even when every burst lands on one lane. The scheduler takes an
item from the front end only while every lane queue has a free entry and the
output unit can take a mask, so ``burst_ready`` depends on registers alone.
Each queue entry has its own clock gate, which takes the place of 60 hold
multiplexers, and the gates take ``scan_enable`` as their test enable.

The output unit holds two masks. The front end cannot finish slot s + 2 before
slot s is released, because it may not write the pilot macro of slot s + 2
before that, so two slots is the most that can wait for their status.

Demapper
^^^^^^^^

One demapper serves all lanes. It computes the exact max-log metric of every
bit from the lane's 12-bit symbol (I, Q) and scales it to a 4-bit LLR. The
metric M is the squared distance to the nearest point with the bit set minus
the squared distance to the nearest point with the bit clear, divided by a
constant that keeps it an integer, so it is positive for a bit that is more
likely 0.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Modulation
     - Bit
     - Metric M
   * - pi/4-QPSK
     - b0, b1
     - I, Q
   * - 8PSK
     - b0
     - sign(Q) (2S abs(Q) + (C - S) max(0, abs(Q) - abs(I)))
   * - 8PSK
     - b1
     - sign(I) (2S abs(I) + (C - S) max(0, abs(I) - abs(Q)))
   * - 8PSK
     - b2
     - (C - S) (abs(I) - abs(Q))
   * - 16QAM
     - b0, b1
     - y if abs(y) <= 456, else sign(y) (2 abs(y) - 456), with y = I for b0
       and y = Q for b1
   * - 16QAM
     - b2, b3
     - abs(I) - 456, abs(Q) - 456

C = 237 and S = 98 are the cosine and sine of 22.5 degrees in units of 1/256.
The 8PSK metric is the largest projection Re(y conj(s_k)) on a point with the
bit clear minus the largest on a point with the bit set, which is exact for a
constant-energy constellation. With the projections on the points at 22.5,
67.5, 112.5 and 157.5 degrees written as u = CI + SQ, v = SI + CQ, w = CQ - SI
and -x = SQ - CI, that is max(u, v, w, -x) + min(u, v, w, -x) for b0, and the
table gives the same value in closed form, which needs no comparison of the
projections. The QPSK and 16QAM metrics are the squared-distance differences
divided by 2048 and 912.

The LLR is the magnitude of M times a gain G, shifted right by R with rounding
to nearest and ties away from zero, then given the sign of M and saturated to
-8 and +7:

.. code-block:: text

   L = floor((G abs(M) + 2^(R-1)) / 2^R)
   LLR = min(L, 7) for M >= 0, -min(L, 8) for M < 0

.. list-table::
   :header-rows: 1

   * - Modulation
     - G
     - R
     - LLRs at the nominal points
   * - pi/4-QPSK
     - 3
     - 8
     - +6 and -6
   * - 8PSK
     - 3
     - 15
     - +5 and -5 for the two bits that differ from a neighbour, +7 and -8 for the third
   * - 16QAM
     - 1
     - 6
     - +4 and -4 on the inner levels and the level bits, +7 and -8 for the sign bit of an outer level

The gains were chosen for 20 to 25 dB SNR, where the noise per axis is 29 to
51 at the lane output. At 20 dB one LSB of the LLR is then about 1.7 standard
deviations of the noise for QPSK, 1.1 for the near bits of 8PSK and 1.3 for
16QAM, so the LLRs of a noisy symbol spread over several codes. Only bits that
the constellation protects by a full decision distance or more saturate, which
is about a quarter of the 16QAM bits and a third of the 8PSK bits.

The demapper folds the symbol into the first quadrant in its first register
and computes the rounded LLRs into its second. Because every metric fits in
8 bits above the rounding position, only those bits are kept before the
rounding. The reference model (``model/output.py``) gives the same LLRs bit for
bit with ``llrs(symbol, modulation)`` and the words of a burst with
``burst_words(symbols, modulation)``, and its self-check compares the closed
8PSK form with the projections.

Word packing
^^^^^^^^^^^^

The packer appends the LLRs of each symbol to the stream of its lane and emits
a word for every four LLRs, the first in bits 15:12. It keeps up to three LLRs
of each lane between symbols. On the last symbol of a burst it emits the
remainder in a final word and fills that word with zero LLRs, which a decoder
reads as erasures. This happens only for 8PSK at 50 and 100 kHz, whose 2,610
and 5,310 LLRs end in half a word. Every other burst fills its last word
exactly.

.. list-table::
   :header-rows: 1

   * - Width
     - pi/4-QPSK words
     - 8PSK words
     - 16QAM words
   * - 25 kHz
     - 210
     - 315
     - 420
   * - 50 kHz
     - 435
     - 653 (last word two LLRs and two zeros)
     - 870
   * - 100 kHz
     - 885
     - 1,328 (last word two LLRs and two zeros)
     - 1,770

Lanes and flow control
^^^^^^^^^^^^^^^^^^^^^^

The output offers ``symbol_ready`` to one lane a cycle, in turn, so the lanes
alternate whenever both have symbols and one lane gets every second cycle when
the other is idle. ``symbol_ready`` depends on registers only. The words leave
through one queue in the order their symbols were taken, so the port serves
the lanes in the same turn. The queue has four entries with two lanes and
eight with three.

The last symbol of an 8PSK burst can produce two words in one cycle, so the
queue takes two writes a cycle. Every data symbol taken reserves one entry,
and a symbol with ``last`` set reserves two. Entries that a symbol does not
use are returned when it leaves the packer, and an entry is returned when its
word leaves the queue. A lane is offered ``symbol_ready`` only while at least
two entries are not reserved, so the queue never overflows, whatever is still
in the demapper. With 16QAM on both lanes and no stalls, the port carries a word
on 1,684 of 1,687 loads in the unit bench, so four entries keep the port busy.
A third lane gets a turn only every third cycle, and in a queue of four the
reservations of the symbols still in the demapper would close some of its turns
and hold it below one symbol every four cycles, so three lanes need eight.

Soft-bit port
^^^^^^^^^^^^^

A toggle register drives ``soft_clk``. The port registers load only on the
``core_clk`` edge at which ``soft_clk`` falls, so each word is stable for a
whole ``soft_clk`` period around the rising edge that captures it. Every port
register drives its pad directly, apart from ``soft_data``, which passes the
scan-output mux first. A load takes the word at the head of the queue, or
leaves ``soft_valid`` and ``soft_last`` low when the queue is empty.

Status and release
^^^^^^^^^^^^^^^^^^

A lane's slot-end token is taken like a symbol, marks the lane as done and
does not enter the demapper. A done lane is not offered ``symbol_ready`` again
until the status packet of the slot has gone. Once every lane is done, the
demapper and the queue are empty, and both the status record of the slot from
the writer and the missed-unit mask from the scheduler are present, the next
four loads send the status words 0 to 3. The load of word 3 pulses
``slot_release`` for one cycle, clears the done flags and takes both records
from their queues.

.. list-table::
   :header-rows: 1

   * - Status word
     - Source
   * - 0
     - slot number from the writer
   * - 1
     - dropped sample count from the writer
   * - 2
     - ignored strobe count from the writer
   * - 3
     - missed-unit mask from the scheduler

Reset clears the toggle register, the port registers, the queues, the held
LLRs, the done flags and the work counts. ``soft_clk``, ``soft_valid`` and
``soft_last`` are low throughout reset, and the first load comes on the second
``core_clk`` edge after it.

Unit ports
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Function
   * - ``burst_valid``, ``burst_ready``, ``burst``, ``burst_slot_end``, ``burst_missed``
     - in
     - scheduler, stream from the front end
   * - ``desc_valid[l]``, ``desc_ready[l]``, ``desc[l]``, ``desc_slot_end[l]``
     - out
     - scheduler, descriptor stream of lane l
   * - ``missed_valid``, ``missed_ready``, ``missed``
     - out
     - scheduler to output unit, one mask per slot-end marker
   * - ``symbol_valid[l]``, ``symbol_ready[l]``, ``symbol[l]``
     - in
     - output unit, symbol stream of lane l
   * - ``status_valid``, ``status_ready``, ``status``
     - in
     - output unit, status record queue of the writer (its ``sync_missed`` field is not used)
   * - ``slot_release``
     - out
     - output unit, one pulse per slot
   * - ``soft_clk``, ``soft_data``, ``soft_tag``, ``soft_valid``, ``soft_last``
     - out
     - output unit, port registers
