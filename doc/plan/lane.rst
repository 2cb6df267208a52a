Equalizer lane
~~~~~~~~~~~~~~

A lane takes one burst descriptor at a time, reads the burst's samples from
the banks and its pilot entries from the pilot macro, and sends one equalized
symbol for every data symbol. It runs a six-tap complex T/2 equalizer followed
by a derotator. The derotator phase comes from a second-order loop. The taps
are trained on the preamble and then adapted by decision-directed LMS. A lane
processes one symbol every four cycles, and everything in this section is
exact to the bit: the lane model (``model/lane.py``) produces the same symbols
as the RTL.

Ports
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock, asynchronous reset (active low)
   * - ``scan_enable``
     - in
     - test enable of the lane's clock gates
   * - ``desc_valid``, ``desc_ready``, ``desc``, ``desc_slot_end``
     - in, out
     - descriptor stream from the scheduler (``burst_t``)
   * - ``read_request``, ``read_bank``, ``read_addr``, ``read_grant``
     - out, in
     - bank read request, held until granted
   * - ``read_valid``, ``read_data``
     - in
     - this lane's read strobe and the shared 64-bit read bus
   * - ``pilot_request``, ``pilot_macro``, ``pilot_addr``, ``pilot_grant``
     - out, in
     - pilot read request, held until granted
   * - ``pilot_valid``, ``pilot_data``
     - in
     - this lane's pilot strobe and the shared 32-bit pilot bus
   * - ``symbol_valid``, ``symbol_ready``, ``symbol``
     - out, in
     - symbol stream to the output (``lane_symbol_t``)

``desc_ready`` is high only while the lane is idle and its output register is
empty, so a descriptor is taken only after the previous burst has left the
lane. The lane takes the descriptor into its own register and starts the
burst from that register in the next cycle, so the queue's read mux ends at a
register. A slot-end marker is answered with one token that has ``slot_end``
set and all other fields zero, one cycle after it is taken.

Symbol processing
^^^^^^^^^^^^^^^^^

Burst symbol n has its on-time sample at stream index p + 2n, where p is the
sync offset. The equalizer output is

.. math::

   z_n = \sum_{k=0}^{5} c_k \, x[p + 2n - 2 + k]

so tap 2 is the on-time tap, taps 0 and 1 see the symbol before, and taps 3 to
5 the symbol and a half after. Stream samples outside 0 to 1,024w - 1 count as
zero. The derotated symbol is

.. math::

   y_n = z_n \, e^{-j(\varphi_n + \rho_n)}

where :math:`\rho_n` is (n mod 8) times 45 degrees for data symbols of a
pi/4-QPSK burst and zero otherwise. The decision :math:`d_n` is the preamble
point for n < 32, the pilot point (+512, +512) for pilot symbols, and the
nearest point of the burst's constellation otherwise. The slicer uses the
signs of I and Q for every modulation, and in addition the larger of
:math:`|y_I|` and :math:`|y_Q|` for 8PSK and the threshold 456 on each axis for
16QAM. On a tie the slicer takes a zero part as positive, the outer level at
:math:`|y| = 456`, and for 8PSK the point nearer the I axis. The lane sends
:math:`y_n` of data symbols as ``symbol_i`` and ``symbol_q``.

The table gives every word and its arithmetic. ``round(v, s)`` is
:math:`\lfloor (v + 2^{s-1}) / 2^s \rfloor` (an arithmetic shift with
rounding half up, and v itself when s is 0), and ``sat(v, b)`` clamps to the
b-bit two's complement range.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Quantity
     - Bits
     - Definition
   * - sample x
     - 8 + 8
     - bank sample, I and Q two's complement
   * - tap c (stored)
     - 18 + 18
     - 12 fraction bits, range of plus or minus 32, saturated on update
   * - tap seen by the FIR
     - 12 + 12
     - stored tap shifted right by 6 (floor)
   * - z
     - 12 + 12
     - sat(round(sum of the 12 products, 6), 12)
   * - phasor P
     - 10 + 10
     - :math:`(\cos\theta, -\sin\theta)` from the phasor table, scale 256
   * - y
     - 12 + 12
     - sat(round(z P, 8), 12), one rounding per component
   * - phase error
     - 13
     - see below, saturated to 13 bits
   * - loop phase and frequency
     - 28 each
     - 2^28 is one turn, so the top 16 bits are the ``burst_t`` units
   * - residual r
     - 12 + 12
     - sat(d - y, 12)
   * - LMS error e
     - 5 + 5
     - sign and power of two of r conj(P), see LMS
   * - tap step
     - 17 + 17
     - e conj(x), rounded by the step shift

Initial state
^^^^^^^^^^^^^

Every tap is zero except the real part of tap 2, which is round(2^21 / a) for
``amplitude`` a, saturated to 131,071 (and 131,071 for a = 0). A clean QPSK
preamble of per-axis amplitude a then gives z at +-512 for a of 16 or more. The
value is computed by a serial restoring divider in 23 cycles while the first
bank words are fetched. The loop phase starts at ``phase`` times 2^12 and the
loop frequency at the sign-extended ``frequency`` times 2^12.

Phase error and loop
^^^^^^^^^^^^^^^^^^^^

The loop works in the units of ``burst_t`` (2^16 is one turn) with 12 more
fraction bits. At preamble and data symbols the error is decision directed:

.. math::

   \epsilon_n = \mathrm{sat}(\mathrm{round}(y_Q W(d_I) - y_I W(d_Q), 3), 13)

The weight W of a decision component v is
:math:`v \cdot 2^{16} / (2\pi) / 2^{19} \cdot 2^3`, rounded, with the sign of
v. Because every constellation has an average energy of :math:`2 \cdot 512^2
= 2^{19}`, :math:`\mathrm{Im}(y \, d^*) / 2^{19}` is the phase error in
radians on average, and the weights turn it into 2^16-per-turn units.

.. list-table::
   :header-rows: 1

   * - Component
     - 512
     - 669
     - 277
     - 684
     - 228
   * - W
     - 81
     - 106
     - 44
     - 109
     - 36

At pilot symbol 32 + 16j the error is the pilot's own phase against the loop,
:math:`\epsilon_n = \mathrm{sat}(\mathrm{wrap}_{16}(\theta_j - \varphi_n), 13)`,
where :math:`\varphi_n` is taken as the top 16 bits of the loop phase. Both
kinds are then in the same units, and the loop uses them alike. The pilot
magnitude is not used.

The loop filter is proportional and integral, with gains of 2^-3 and 2^-7:

.. math::

   f_{n+1} = f_n + 2^{12-7} \epsilon_n, \qquad
   \varphi_{n+1} = \varphi_n + f_{n+1} + 2^{12-3} \epsilon_n

Both registers wrap at 28 bits.

Phasor table
^^^^^^^^^^^^

The phasor index is the top 9 bits of the loop phase plus 64 times
(n mod 8) for the pi/4 turn. The index i stands for the angle
:math:`(i + 0.5) \cdot 2\pi / 512`, the middle of its bin, so the table is
symmetric in each octant and the truncation acts as rounding. The table holds
the first octant, 64 entries of round(256 cos) and round(256 sin) of
:math:`(k + 0.5)\pi/256`. The octant (the top 3 index bits) swaps and negates
the two values, and for odd octants the entry k is replaced by 63 - k.

LMS
^^^

The residual is turned back to the equalizer output, :math:`v = r \, P^*`
(scale 256 times the residual, no rounding), and each component is reduced
to its sign and highest power of two, so that a tap step needs shifts and
adders only. With :math:`u = v` for v of zero or more and :math:`u = -v - 1`
otherwise, and :math:`m = \lfloor u / 2^{11} \rfloor`, the error component is
zero for m = 0 and otherwise :math:`\pm 2^{\min(6, \lfloor \log_2 m \rfloor)}`
with the sign of v. One unit of e is 8 output units. Each tap then steps by

.. math::

   c_k \leftarrow \mathrm{sat}(c_k + \mathrm{round}(e_n \, x^*[p + 2n - 2 + k], s), 18)

with the step shift s chosen per burst from the octave of the amplitude
(m, the index of its highest set bit, and m = 0 for an amplitude of 0) so that
the step scales with
:math:`1/a^2`:

.. list-table::
   :header-rows: 1

   * - Symbols
     - Step shift s
   * - preamble
     - clamp(2m - 9, 0, 15)
   * - pilots and data
     - clamp(2m - 8, 0, 15)

The update of symbol n is in the taps that compute :math:`z_{n+3}`, which
makes the update two symbols late. :math:`z_{n+1}` and :math:`z_{n+2}` still
use the taps without it.

Four-cycle schedule
^^^^^^^^^^^^^^^^^^^

A lane step is four cycles, numbered 0 to 3. In step n the phase loop handles
symbol n, the FIR computes :math:`z_{n+1}` and the LMS processes symbol
n - 1. One complex multiplier (12 by 10 bits, radix-4 Booth rows in one
carry-save tree per output) serves the derotation, the phase error and the
turned-back residual. Its operand, factor and rounding registers are loaded
in the cycle before each use. The registers of y and of the phase error take
the multiplier result at every edge without a cycle enable, because y is read
only in cycle 2 and the phase error only in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 36 28 28

   * - Cycle
     - Phase loop
     - FIR (:math:`z_{n+1}`)
     - LMS (symbol n - 1)
   * - 0
     - loop filter with the error of symbol n - 1, phasor lookup for
       :math:`\varphi_n + \rho_n`, residual of n - 1 turned back
     - products of group 0, rounding of :math:`z_n`
     - products of group 3 and write of group 2, both of symbol n - 2
   * - 1
     - derotation, y
     - products of group 1
     - products of group 0, write of group 3 of n - 2
   * - 2
     - saturation and slicing of y, residual, output register, weights
       and pilot term
     - products of group 2
     - products of group 1, write of group 0
   * - 3
     - phase error of symbol n
     - products of group 3
     - products of group 2, write of group 1

The taps are read and written in four groups (real parts of taps 0 to 2,
real parts of taps 3 to 5, imaginary parts of taps 0 to 2, imaginary parts of
taps 3 to 5). The FIR reads group g one cycle before its products (group 0 in
cycle 3 of the step before). The FIR that computes :math:`z_{n+3}` therefore
reads every group after the write of symbol n, and the one that computes
:math:`z_{n+2}` reads every group before it.

The loop closes in exactly four registered cycles: the phase error of symbol
n - 1 feeds the loop filter and the phasor lookup (cycle 0), the phasor
feeds the derotator (cycle 1), y feeds the slicer (cycle 2), and the
decision feeds the phase error (cycle 3). There is no multicycle path. At a
pilot the weights are zero and the pilot's own error enters through the
rounding term, so both kinds of error leave the same saturation.

Samples and pilots
^^^^^^^^^^^^^^^^^^

The lane keeps eight word slots and a window of the ten samples
x[p + 2n - 4] to x[p + 2n + 5] that the FIR and the LMS share. Bank words are
requested in stream order, one tag after the other (four samples of tag
f + t for each of the w tags), from the word that holds sample max(0, p - 2)
to the word that holds sample min(p + 960w + 1, 1024w - 1). Word u goes to
slot u mod 8 and is requested as soon as word u - 8 has been consumed, so
requests run up to 28 samples ahead for width 1 and 19 samples ahead for
width 4. The request leaves a register and is held until granted, and the
next one follows in the next cycle. The lane therefore keeps the full rate
with one grant every eight cycles, with room for the read latency and the
round-robin waits. The window takes two samples a step, one in cycle 2 and
one in cycle 3.

Pilot entry j is read from address 32 f + j of pilot macro ``slot_parity``
as soon as pilot j - 1 has been used, and is held until pilot symbol
32 + 16j.

Before symbol 0 the lane runs four extra steps, -4 to -1, that fill the window
and compute :math:`z_0`. A burst of N = 480w symbols takes 4(N + 4) cycles
after the reciprocal is done, plus any stalls. At one grant every eight cycles
the testbench measures at most 4(N + 4) + 64 cycles from the descriptor to the
last symbol.

Stalls
^^^^^^

The whole lane holds when one of these happens, and nothing changes until it
clears, so stalls never change a symbol:

* the next window sample has not arrived from the banks (cycles 2 and 3),
* a data symbol meets a full output register that is not being read
  (cycle 2),
* a pilot symbol's entry has not arrived (cycle 2).

The lane has eleven clock gates, all with ``scan_enable`` as test enable. The
lane clock stops while the lane is idle, no descriptor is offered or held and
its output register is empty. The pipeline clock of the taps, the FIR and the
phase loop runs only in the cycles that advance a step and at the two loads
before a burst, so a stall holds these registers without enables. The window
and each of the eight word slots have a gate of their own, opened when they
are written.

Error rates
^^^^^^^^^^^

``tests/lane/error_rate.py`` sends bursts through a root-raised-cosine
transmitter (roll-off 0.25), an echo of relative amplitude 0.3 one symbol late
with a random phase, white noise, a matched filter and an 8-bit quantizer at a
per-axis preamble amplitude of 48. It feeds the lane model with front-end
estimates whose frequency is off by 0.002 cycles a symbol, and counts slicer
decisions on the lane output that differ from the sent symbols. Each case of
width 1 has 40 bursts (16,800 data symbols), and each case of width 4 has 10
bursts (17,700 data symbols).

.. list-table::
   :header-rows: 1

   * - Modulation
     - Width 1, 20 dB
     - Width 1, 25 dB
     - Width 4, 20 dB
     - Width 4, 25 dB
   * - pi/4-QPSK
     - 0
     - 0
     - 0
     - 0
   * - 8PSK
     - 0
     - 0
     - 0
     - 0
   * - 16QAM
     - 3.0e-4
     - 0
     - 0
     - 0

An echo of 0.5 is beyond the six taps for 16QAM and breaks many of its bursts,
and a 16QAM burst whose peaks reach the 8-bit limit of the samples loses its
outer points.
