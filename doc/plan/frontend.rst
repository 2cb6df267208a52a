Front end
~~~~~~~~~

The front end works through a slot one unit at a time. It takes the slot's
``slot_config_t`` from the writer's queue, searches the first bank of every
active unit for the preamble, estimates frequency, phase and amplitude from the
preamble of each burst it finds, and then turns every pilot into an angle and a
magnitude in the slot's pilot macro. When the last pilot of the slot is written
it sends the bursts to the scheduler and closes the slot with a marker. The
settings taken from the queue stay in force until that marker has left, so a
strobe that promotes new settings only affects the next queue entry.

The unit is built from four modules. ``front_end`` holds the slot settings,
the sequencer, the bank read port, the burst table and the output stream.
``detector`` limits the samples to their signs and correlates them with the
preamble. ``estimator`` accumulates the preamble, forms the frequency, phase
and amplitude, and turns pilot samples into pilot entries. ``cordic`` is the
single vectoring CORDIC that the estimator shares between all of these angles.
The reference model is ``model/frontend.py``, and the RTL matches it bit for
bit.

Units of a slot
^^^^^^^^^^^^^^^

Units are visited in order of first tag. A unit is active when its modulation
code is not 3. An inactive unit is never read, is not counted as missed and
sends nothing. In the notation below, the unit has first tag f and width w
(1, 2 or 4 tags), and x[k] is its stream sample k as a complex number with
8-bit signed parts. The preamble point of symbol m is q[m], with parts of plus or minus
one, and p is the burst offset.

Detector
^^^^^^^^

The detector reads stream samples 0 to 127 of the unit, which all lie in the
first bank of the slot, and keeps only the sign of each part (a part of zero
counts as positive). For a candidate offset p, the hard-limited sample h[k]
therefore has parts of plus or minus one, and the preamble is split into four
segments of eight symbols:

.. math::

   C_g(p) = \sum_{m=8g}^{8g+7} h[p + 2m] \, q^*[m], \qquad g = 0 \ldots 3

Every term is 2, 2j, -2 or -2j, so a segment has parts between -16 and 16.
Bin b (0 to 3) removes a carrier that advances by b quarter turns a segment,
by turning segment g back by g times b quarter turns. The turn is an exchange
and negation of the parts, so the detector has no multiplier.

.. math::

   S_b(p) = \sum_{g=0}^{3} j^{-gb} \, C_g(p), \qquad
   M_b(p) = |\mathrm{Re}\, S_b(p)| + |\mathrm{Im}\, S_b(p)|

The metric is a multiple of 4 from 0 to 64. A clean preamble gives 64 at any carrier phase,
because each term then lies on one of two neighbouring axes. The search covers
p = 0 to 63 and all four bins. The best candidate is the one with the highest
metric. On a tie the lowest p wins, and for equal p the lowest bin. The burst
is found when the best metric is at least ``SYNC_MIN``, which resets to
0x0034 (52). With noise alone in the first bank, 1% of units reach 48 and
0.1% reach 52, while no burst at 20 dB with a carrier offset of up to 1%
of the symbol rate scored below 52 in the self test. So 52 keeps every burst
of the self test and takes about 0.1% of noise-only units as bursts, against
1% at 48.

The bins are 11.25 degrees a symbol apart, which is 2,048 in units of 2^16
for a full turn. Bin 2 cannot tell plus from minus 22.5 degrees a symbol and
is taken as plus.

Estimator
^^^^^^^^^

The estimator reads the 32 on-time preamble samples again at full precision
and removes the bin found by the detector in the same way:

.. math::

   y[m] = j^{-\lfloor m/8 \rfloor b} \, x[p + 2m] \, q^*[m], \qquad
   H_0 = \sum_{m=0}^{15} y[m], \quad H_1 = \sum_{m=16}^{31} y[m], \quad
   z = H_0 + H_1

A part of y[m] is a signed sum of two samples, between -256 and 256, so
H0 and H1 fit in 14 bits and z in 15 bits. The CORDIC gives the angles
theta0, theta1 and thetaz of H0, H1 and z (16 bits, 2^16 for a full turn) and
the magnitude of z. With the signed bin step s = 0, 1, 2 or -1 for bins 0 to
3 and all sums taken modulo 2^16:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Quantity
     - Integer arithmetic
   * - delta
     - theta1 - theta0, read as a signed 16-bit number
   * - frequency
     - 2048 s + ((delta + 8) >> 4)
   * - phase
     - thetaz - delta + ((delta + 16) >> 5) - 7168 s
   * - amplitude
     - (311 R + 2^16) >> 17, where R is the CORDIC magnitude register of z

Right shifts are arithmetic (rounding toward minus infinity), and the sums
with delta are 17 bits wide, so delta + 8 cannot overflow. The halves are
16 symbols apart, so delta / 16 is the frequency left after the bin, and the
unambiguous range of that fine part is plus or minus 2,048. The angle of z
belongs to the middle of the preamble (symbol 15.5) for the fine part, and to
symbol 3.5 of each segment for the bin part. The phase line moves it back to
symbol 0 with 15.5 delta / 16 = delta - delta / 32 and 3.5 x 2048 s = 7168 s,
so no multiplier is needed.

The amplitude is the magnitude of z divided by 64 and rounded. It equals the
amplitude of one part for a clean preamble, and it drops when a frequency
error is left after the bin (by 15% at 1% of the symbol rate, because the
preamble then turns by 112 degrees). The magnitude of z cannot exceed 8,192,
so R stays below 54,000, the amplitude never exceeds 128 and the saturation
to 255 of the format is never needed. Because R carries the small errors of
the CORDIC, the amplitude differs by one from the exactly rounded value for
about 2% of inputs, and the pilot magnitude below for about 4%.

Pilot entries
^^^^^^^^^^^^^

Pilot j of a found burst is the on-time sample x[p + 64 + 32j]. The entry is
built from u = x (1 - j), whose parts are xI + xQ and xQ - xI. Bits 31:16
hold the CORDIC angle of u and bits 15:0 its magnitude, (311 R + 2^15) >> 16,
which is the magnitude of u rounded to the sample LSB. The magnitude never
exceeds 256, so it needs no saturation. Entry j of the unit with first tag f
is written to address 32 f + j of pilot macro ``slot_parity``.

CORDIC
^^^^^^

The CORDIC is an iterative vectoring core with 18-bit signed x and y, a 16-bit
angle and one iteration a cycle. Inputs are shifted left before they enter, by
2 bits for H0, H1 and z and by 7 bits for a pilot, so that every input lies
within plus or minus 32,768 and small pilots keep their angle resolution. The
gain of the iterations keeps x and y below 2^17.

1. If x < 0, negate x and y and start the angle at 32,768, or else at 0.
2. For i = 0 to 13: if y >= 0, then x += y >> i, y -= x >> i and the angle
   grows by A[i], or else x -= y >> i, y += x >> i and the angle drops by A[i].
   Both updates use the values from before the iteration.
3. The angle is the result, and x is the magnitude register R.

The angle table is A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
5, 3, 1 (arctan of 2^-i in units of 2^16 for a full turn, rounded). The gain
of 14 iterations is 1.64676, and 311 / 512 = 0.60742 corrects it to within
0.03%. The shifts for the gain and the input scaling add up to the 17 and 16
bits of the amplitude and magnitude formulas.

Processing order and cycle budget
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A slot is handled in three phases. All reads go through bank read port 0, and
a bank b of the slot is read only once ``fill_slot`` differs from the slot
number or ``fill_banks`` is above b.

1. Search and estimation, once bank 0 of the slot is complete. For each active
   unit the detector reads 32 words in groups of w words (stream samples 16g
   to 16g + 15 for w = 4, for example) and shifts the 128 signs through its
   63-sample window, one a cycle. Offsets are evaluated as the window fills,
   and the next group is read once the last one has been shifted in. For a
   found burst the estimator then reads the word of each of the 32 preamble
   samples and runs the CORDIC three times.
2. Pilots, bank by bank. Once bank b is complete and the pilot macro is free,
   the pilots of bank b are processed for every found unit. For a unit of
   width w they are pilots j = max(0, 4bw - 2 - c) up to but not including
   min(J, 4(b+1)w - 2 - c), where c is bit 5 of p and J = 28, 58 or 118. One
   read is in flight while the CORDIC works on the previous pilot, so a pilot
   costs 15 cycles.
3. Output. The burst table is scanned for widths 4, 2 and 1 in turn and by
   ascending first tag, and the marker follows with the missed mask.

Pilot macro ``s mod 2`` is written for slot s only after ``slot_release`` has
pulsed at least s - 1 times. The front end counts the pulses and checks this
before the first pilot write of the slot. Search and estimation do not wait
for it.

At one sample every six cycles a bank fills in 12,288 cycles. Phase 1 for
sixteen 25 kHz units, the slowest plan, took 8,300 cycles in the testbench,
whose bank port grants 60% of the requests, so it ends before bank 1 is
complete and the front end is never the limit. The last bank holds at most 3
pilots of a 25 kHz unit, 5 of a 50 kHz unit and 9 of a 100 kHz unit, which is
48 pilots in the worst plan. After the slot's last bank is complete the front
end therefore needs about 48 x 15 + 16 cycles for the pilots and at most 65
cycles to scan and send 16 bursts and the marker. The testbench measures 807
cycles for that case against the 1,100 of the drain budget.

Interface
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``scan_enable``
     - in
     - core clock, synchronized reset, test enable of the clock gates
   * - ``slot_valid``, ``slot_config``
     - in
     - queue of slot settings from the writer
   * - ``slot_ready``
     - out
     - takes the queue head when a slot starts
   * - ``fill_slot[15:0]``, ``fill_banks[3:0]``
     - in
     - slot being written and its completed banks
   * - ``slot_release``
     - in
     - one pulse per slot that has left the chip
   * - ``read_request``, ``read_bank[3:0]``, ``read_addr[8:0]``
     - out
     - bank read port 0, held until granted
   * - ``read_grant``, ``read_valid``, ``read_data[63:0]``
     - in
     - grant, and the word ``READ_LATENCY`` cycles later
   * - ``pilot_write``, ``pilot_write_macro``, ``pilot_write_addr[8:0]``,
       ``pilot_write_data[31:0]``
     - out
     - pilot entry, always taken
   * - ``burst_valid``, ``burst``, ``burst_slot_end``, ``burst_missed[15:0]``
     - out
     - bursts of a slot in output order, then the marker
   * - ``burst_ready``
     - in
     - scheduler takes the item

Using the model and the testbench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``model/frontend.py`` provides ``detect_and_estimate(stream, width,
modulation, sync_min)``, which takes the unit's whole slot stream as a list of
(i, q) pairs and returns None when no burst is found. Otherwise it returns a
dictionary with ``sync_offset``, ``bin``, ``metric``, ``frequency``,
``phase``, ``amplitude`` and ``pilots`` (a list of (theta, magnitude) pairs).
Run the file on its own to get the self test. Its transmitter sends the
preamble, pilots and random QPSK data with a raised-cosine pulse (roll-off
0.35), a start offset of 0 to 63 samples, a carrier offset of up to 1% of the
symbol rate, a random phase and white noise at 20 dB SNR.

.. code-block:: text

   python3 model/frontend.py --trials 300

.. list-table:: Self test, 300 bursts per width, seed 1
   :header-rows: 1

   * - Width
     - Detected
     - Offset exact
     - Frequency error rms (% of rate)
     - Phase error rms (deg)
     - Pilot angle error rms (deg)
   * - 25 kHz
     - 300
     - 300
     - 0.025
     - 1.51
     - 4.07
   * - 50 kHz
     - 300
     - 300
     - 0.026
     - 1.64
     - 4.05
   * - 100 kHz
     - 300
     - 300
     - 0.025
     - 1.52
     - 4.06

The unit testbench in ``tests/frontend`` runs the RTL against vectors that
the model writes to ``tests/cases/frontend``. Five slots change the plan every
time and cover all four sector codes, all three widths, units that are off,
units with noise only, carrier offsets up to 6% of the symbol rate (so that
bins 1 and 3 are used) and a raised threshold of 0x0034. A sixth slot runs
with ``SYNC_MIN`` at 0, so every unit is found and its offset and bin reach the
descriptor. Its units carry quiet noise (a standard deviation of 2.5 LSB, so
that many parts are zero), samples that are all zero, weak bursts at offsets 0
and 63, and a preamble whose odd segments are turned by a quarter turn, which
makes bins 0 and 2 tie at 64. Several of the noise units have their best
metric at two offsets, so both tie rules and the sign of zero parts decide
what the testbench sees.

The bank model grants 60% of the requests at random and answers exactly
``READ_LATENCY`` cycles after the grant, with random data on the bus at all
other times. The writer model fills the banks of a slot one by one, at the
line rate for even slots and faster for odd ones, and pushes the next slot's
settings while the front end still works on the current slot.
``slot_release`` pulses a random time after each marker, and ``burst_ready``
is low a quarter of the time.

.. list-table:: Testbench checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails when
   * - burst
     - a descriptor differs from the model or comes out of order
   * - marker
     - the missed mask differs from the model
   * - pilot entry
     - an entry differs from the model, is written twice, is written where
       the model has none, or is missing at the marker
   * - bank rule
     - a read is granted for a bank that the slot has not completed
   * - pilot macro rule
     - an entry goes to the other macro, or before s - 1 releases
   * - progress
     - the slots are not done within 800,000 cycles, or items are left

Run the testbench, optionally followed by synthesis and the timing check:

.. code-block:: text

   tests/frontend/run.sh
   tests/frontend/run.sh synth

``tests/frontend/mutations.sh`` runs the testbench against eleven broken
copies of the RTL (magnitude rounding, phase centre of bin 1, missed mask, an
early read, the macro parity, the pilot address, zero parts taken as negative,
the last of equal offsets kept, the last of equal bins kept, a strict threshold
comparison and a stuck drain) and passes only if each of them is caught by the
check that it targets. The testbench uses its own behavioural model of
``sg13g2_slgcp_1``, because Icarus Verilog rejects the specify blocks of the
kit's cell models.

.. list-table:: Results
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - testbench
     - PASS, 6 slots, 52 bursts and 6 markers, 2,236 pilot entries
   * - mutations
     - 11 of 11 caught
   * - cells after synthesis
     - 7,665, of which 1,749 flip-flops and 20 clock gates
   * - worst register-to-register slack at 7.4 ns, slow corner
     - +0.32 ns after fanout buffering, -2.64 ns before it
