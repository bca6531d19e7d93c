Rotation engine
---------------

``urc_rotation_engine`` performs one rank-one update of a block's inverse QR-RLS factor for each issue. The factor is kept in the square-root-free U-D form of the inverse correlation matrix, P = U D U\ :sup:`H`, with U unit upper triangular and D real diagonal. Updating U and D one column at a time is the square-root-free Givens rotation of the inverse Cholesky factor, so column j is the row of the array whose boundary cell serves antenna j and whose internal cells hold U\ :sub:`ij` for i < j. The combiner output is y = sum over a of conj(w\ :sub:`a`) x\ :sub:`a`, and each update minimizes the exponentially weighted error \|ref - w\ :sup:`H` x\|\ :sup:`2` with forgetting factor lambda.

Update equations
~~~~~~~~~~~~~~~~

For an update with sample vector x and reference ref, the engine computes the a-priori error e = ref - w\ :sup:`H` x and the transformed sample f = U\ :sup:`H` x. Each row j (antennas 0 to 3 in order) then runs its boundary cell and its internal cells:

.. list-table::
   :header-rows: 1

   * - cell
     - computation
   * - boundary, row j
     - g\ :sub:`j` = d\ :sub:`j` f\ :sub:`j`, beta\ :sub:`j+1` = beta\ :sub:`j` + Re(conj(f\ :sub:`j`) g\ :sub:`j`), d'\ :sub:`j` = d\ :sub:`j` beta\ :sub:`j` / (lambda beta\ :sub:`j+1`), p\ :sub:`j` = -conj(f\ :sub:`j`) / beta\ :sub:`j`
   * - internal, row j, i < j
     - U'\ :sub:`ij` = U\ :sub:`ij` + k\ :sub:`i` p\ :sub:`j`, then k\ :sub:`i` = k\ :sub:`i` + U\ :sub:`ij` g\ :sub:`j` (k\ :sub:`j` starts as g\ :sub:`j`)
   * - weights, after row 3
     - w'\ :sub:`a` = w\ :sub:`a` + k\ :sub:`a` conj(e) / beta\ :sub:`4`

The recursion starts from beta\ :sub:`0` = lambda. After row 3, k / beta\ :sub:`4` is the gain P x / (lambda + x\ :sup:`H` P x), and U' D' U'\ :sup:`H` equals (P - k x\ :sup:`H` P / beta\ :sub:`4`) / lambda. The model's float reference (``FloatRls`` in ``model/urc_model/engine.py``) computes the same update on the full matrix P.

Scaling
~~~~~~~

The engine normalizes every update's samples and keeps one block exponent for the scale terms, so that the other terms stay in fixed formats.

The sample shift n (0 to 14) is the leading-zero count that brings the largest of the eight sample parts into bit 14, with a negative part taken as its complement, and x' = x << n. A sample vector of zeros uses n = 14. The scale terms are stored as 18-bit unsigned mantissas delta\ :sub:`j` with 17 fraction bits, and d\ :sub:`j` = delta\ :sub:`j` 2\ :sup:`E - 17` in units where the samples have 15 fraction bits and n = 0. For the update in progress the exponent is E' = E - 2n, and only the forgetting term depends on it: beta\ :sub:`0` = lambda 2\ :sup:`-E'`. Every other quantity below is taken relative to 2\ :sup:`E'`, so that exponent cancels in U, k / beta and w.

After the four new scale terms are formed, they are renormalized together so that the largest lies in [2\ :sup:`16`, 2\ :sup:`17`), and E moves by the shift. E never rises above the ceiling C that was set at initialization and never falls below -128. There the mantissas are limited to 2\ :sup:`17` - 1, which counts as a clamp. A right shift truncates, and a mantissa is set from 0 to 1 after the shift, so that no antenna stops adapting.

.. list-table:: Formats
   :header-rows: 1

   * - term
     - width
     - fraction bits
     - held in
   * - x' (normalized sample)
     - 16 signed
     - 15
     - engine
   * - U\ :sub:`ij`, w\ :sub:`a`
     - 18 signed
     - 14
     - factor word
   * - delta\ :sub:`j` (scale mantissa)
     - 18 unsigned
     - 17
     - factor word
   * - E (block exponent), C (ceiling)
     - 8 signed
     - 0
     - factor word
   * - e
     - 18 signed
     - 0
     - engine
   * - f\ :sub:`j`, p\ :sub:`j` mantissa
     - 18 signed
     - 15
     - engine
   * - g\ :sub:`j`, k\ :sub:`i`
     - 18 signed
     - 14
     - engine
   * - beta\ :sub:`j`
     - 36 unsigned
     - 26
     - engine
   * - reciprocal mantissa y
     - 18 unsigned
     - 17
     - engine
   * - step s = conj(e) y\ :sub:`4`
     - 18 signed
     - 0
     - engine
   * - ratios q, v
     - 18 unsigned
     - 17
     - engine

The state field of the factor word is laid out as below. Bits 511:461 are written as zero.

.. list-table:: Block state
   :header-rows: 1

   * - bits
     - content
   * - 444:432
     - slot identity of the last initialization
   * - 452:445
     - block exponent E, two's complement
   * - 460:453
     - exponent ceiling C, two's complement

Arithmetic and rounding
~~~~~~~~~~~~~~~~~~~~~~~

Every product is formed exactly and rounded half up at one point, by adding half an LSB and shifting right with the floor. The rounded product is then added to its accumulator and the sum is saturated to the destination width. A chain of products that builds one term (f, e, k and beta) rounds each product separately, in the order of the table.

.. list-table:: Operations
   :header-rows: 1

   * - result
     - product
     - right shift
     - accumulator
   * - e
     - -conj(w\ :sub:`a`) x'\ :sub:`a`, a = 0 to 3
     - 14 + n
     - ref, then e
   * - f\ :sub:`j`, j > 0
     - conj(U\ :sub:`ij`) x'\ :sub:`i`, i = 0 to j - 1
     - 14
     - x'\ :sub:`j`, then f\ :sub:`j`
   * - g\ :sub:`j`
     - delta\ :sub:`j` f\ :sub:`j` (f\ :sub:`0` = x'\ :sub:`0`)
     - 18
     - none
   * - beta\ :sub:`j+1`
     - Re(conj(f\ :sub:`j`) g\ :sub:`j`)
     - 3
     - beta\ :sub:`j`, 36-bit unsigned saturation
   * - p\ :sub:`j`, j > 0
     - -conj(f\ :sub:`j`) y\ :sub:`j`
     - 17
     - none
   * - U'\ :sub:`ij`
     - k\ :sub:`i` p\ :sub:`j`
     - 24 - z\ :sub:`j`
     - U\ :sub:`ij`
   * - k\ :sub:`i`
     - U\ :sub:`ij` g\ :sub:`j`, j = i + 1 to 3
     - 14
     - g\ :sub:`i`, then k\ :sub:`i`
   * - s
     - conj(e) y\ :sub:`4`
     - 17
     - none
   * - w'\ :sub:`a`
     - k\ :sub:`a` s
     - max(1, 24 - n - z\ :sub:`4`)
     - w\ :sub:`a`
   * - q\ :sub:`j`
     - top 18 bits of (beta\ :sub:`j` << z\ :sub:`j+1`) times y\ :sub:`j+1`
     - 17
     - none, 18-bit unsigned saturation
   * - v\ :sub:`j`
     - q\ :sub:`j` y\ :sub:`lambda`
     - 26 - z\ :sub:`lambda`
     - none, 18-bit unsigned saturation
   * - new delta\ :sub:`j`
     - delta\ :sub:`j` v\ :sub:`j`
     - 17
     - none, 18-bit unsigned saturation

Here y and z are the reciprocal's mantissa and leading-zero count for beta\ :sub:`j` (and for lambda << 9), so that 1 / beta = y 2\ :sup:`z - 26`. The beta term starts as beta\ :sub:`0` = lambda shifted left by 9 - E + 2n at 26 fraction bits, truncated when the shift is to the right and saturated at 2\ :sup:`36` - 1. The weight shift is limited to 1. That limit only applies when n + z\ :sub:`4` exceeds 23, which happens with samples below about 2\ :sup:`-10` of full scale, where the weights are already beyond their range.

Initialization and forgetting factor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update with ``upd_init`` replaces the word before it is used: U = I, w = 0, delta\ :sub:`j` = 2\ :sup:`16`, E = C = 7 + 2n, and bits 444:432 = ``upd_slot_id``. The prior is therefore d = 64 in units of that update's normalized sample, which weighs the prior at 1/64 of one full-scale sample's energy. Twelve DMRS updates then bring the weights close to the least-squares solution (see Convergence below), and the ceiling keeps a silent antenna's scale term from growing beyond twice its prior.

``cfg_forget`` is sampled at issue. Values above 0x20000 (1.0) act as 1.0, and values below 0x10000 (0.5) act as 0.5.

Reciprocal
~~~~~~~~~~

``urc_reciprocal`` takes a 36-bit unsigned beta. An input below 2\ :sup:`18` (2\ :sup:`-8` in the beta format) is clamped to 2\ :sup:`18` and flagged. The input is then normalized by the leading-zero count z of its upper 18 bits (z = 0 to 17), and the top 18 bits form the mantissa u in [1, 2). Bits 16:10 of u index a seed table of 128 entries of 11 fraction bits, each 2 / (low + high) of its interval rounded half up. One Newton-Raphson step follows: the correction (2 - u y\ :sub:`0`) is truncated to 17 fraction bits, and y = y\ :sub:`0` times the correction is rounded half up to 17 fraction bits and limited to 2\ :sup:`17` - 1. The result and z are valid eight cycles after the input register.

The error bound below was computed over every mantissa by ``urc_model.reciprocal.error_bound()``. It includes the input bits that normalization drops, which lie in [0, 1) LSB of u.

.. list-table:: Reciprocal error, in units of 2\ :sup:`-17`
   :header-rows: 1

   * - inputs
     - lowest
     - highest
   * - every 18-bit mantissa, exact
     - -3.17
     - +0.50
   * - every input at or above the floor
     - -3.17
     - +1.39

Since y is at least 0.5, the relative error is at most 4.9 x 10\ :sup:`-5`. The RMS error over all mantissas is 0.78 LSB.

Clamps and saturations
~~~~~~~~~~~~~~~~~~~~~~

``clamp_pulse`` is asserted for one cycle, together with ``wb_valid``, for an update in which any of these occurred: a reciprocal input below the floor, a saturated beta\ :sub:`0` or beta, a saturated 18-bit result of any operation in the table above, the exponent ceiling or floor, or a scale mantissa set from 0 to 1. The partition counts the pulses in ``CLAMPS``.

With a silent antenna the scale term of that antenna grows by 1/lambda on every update until it holds the block exponent at its ceiling, and from then on it saturates on every update, so every update counts. In the ``silent`` case below, after 1,008 updates of each block the other three mantissas are 52, 198 and 1,650, so those antennas keep adapting with 6 to 11 significant bits in their scale terms. With full-scale input at a forgetting factor of 1.0 the scale terms fall steadily, E reaches -10 after 511 updates of a block, and from then on beta\ :sub:`0` saturates on every update. Both cases keep every term in range.

Schedule
~~~~~~~~

An update is issued with ``upd_valid`` in cycle 0. The engine registers the issue and requests the factor word in cycle 1 (``ENGINE_READ_CYCLE``), receives it in cycle 4 and holds it from cycle 5. The arithmetic runs from cycle 5 to cycle 49, 45 cycles of the 48 that four rows of 12 cycles allow, and the write-back word is presented in cycle 51 (``ENGINE_WRITE_CYCLE``). With the write register and the SRAM write, an update takes 53 cycles of the 56 allowed.

The rows are overlapped rather than run in turn. Every term that depends only on the old word and the sample (f, e, g and the gains k) is formed as soon as the word arrives, so that only the beta recursion and the reciprocals are serial. Each unit has a fixed slot for every operation:

.. list-table:: Issue cycles
   :header-rows: 1

   * - unit
     - operation
     - cycles
   * - complex multipliers
     - f
     - 5, 6, 7, 8, 9, 10 (pairs 01, 02, 12, 03, 13, 23)
   * - complex multipliers
     - e
     - 11, 12, 13, 14
   * - complex multipliers
     - k
     - 17, 20, 19, 21, 22, 23 (pairs in the same order)
   * - complex multipliers
     - U'
     - 29, 36, 37, 38, 39, 44 (pairs in the same order)
   * - complex multipliers
     - w'
     - 40, 41, 42, 43
   * - boundary cell
     - g, beta, p, s
     - g at 5, 12, 14, 16, beta at 10, 17, 19, 21, p at 24, 31, 33, s at 35
   * - reciprocal
     - 1 / lambda, 1 / beta
     - 1, then 15, 22, 24, 26
   * - scale unit
     - q, v, new delta
     - q at 24, 31, 33, 36, v at 28, 35, 37, 40, delta at 32, 39, 41, 45
   * - fixed steps
     - sample shift, normalization, word, beta\ :sub:`0`, renormalization, write register
     - 1, 2, 4, 5, 49, 50

A complex multiplier result is written 6 cycles after issue, a boundary cell result 5, a reciprocal result 9 and a scale result 4. A chained product reads its accumulator one stage before the final add, and takes the previous product's result directly when that product was issued the cycle before, so the products of one chain can be issued in consecutive cycles. With two multipliers, the operations issued in cycles 20 to 39 use the second one.

Every unit uses each cycle of the update interval at most once: all issue cycles of a unit are distinct modulo 20, and the complex multiplier's are distinct modulo 40 on one multiplier or modulo 20 on each of two. The sequencer issues on a grid of ``UPDATE_INTERVAL`` cycles, so overlapping updates never meet in a unit. The engine keeps the state of an update in one of ``ceil(51 / UPDATE_INTERVAL)`` banks (three at N = 2, two at N = 1), and every bank moves on to the next at the end of each interval, so each operation reads and writes a fixed bank. An assertion checks that ``upd_valid`` falls on the grid whenever an update is in flight. The first issue after the engine has been idle may fall on any cycle and restarts the grid.

A reset (``rst_n`` low for at least one cycle) drops every update in flight, and none of them is written back, so their blocks keep their previous words. ``fs_rd_valid``, ``wb_valid`` and ``clamp_pulse`` are low during reset, and an issue is accepted in the first cycle after it.

N = 3 is excluded. Its intervals of 13 and 14 cycles require a 40-cycle update, which leaves 33 cycles from the word's arrival to the write register. The serial path of this engine (three chained products of f\ :sub:`3`, g, beta, the reciprocal, s and w') alone takes 38 cycles with multipliers split over two stages at 941 ps, and a schedule that repeats every 13 or 14 cycles cannot give each unit a fixed slot. The engine therefore fails elaboration for any ``ROTATION_MULTIPLIERS`` other than 1 or 2.

Ports
~~~~~

.. list-table:: urc_rotation_engine
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``upd_valid``
     - in
     - 1
     - issue, on the sequencer's grid
   * - ``upd_block``
     - in
     - 8
     - block, the factor word address
   * - ``upd_x``
     - in
     - 128
     - antenna a's RE in bits 32a + 31:32a
   * - ``upd_ref``
     - in
     - 32
     - reference RE
   * - ``upd_init``
     - in
     - 1
     - start from the prior
   * - ``upd_dd``, ``upd_error``
     - in
     - 1, 8
     - carried to ``wb_dd`` and ``wb_error``
   * - ``upd_slot_id``
     - in
     - 13
     - written to bits 444:432 at initialization
   * - ``cfg_forget``
     - in
     - 18
     - forgetting factor, sampled at issue
   * - ``fs_rd_valid``, ``fs_rd_addr``
     - out
     - 1, 8
     - factor read request in cycle 1
   * - ``fs_rd_data``
     - in
     - 512
     - factor word in cycle 4
   * - ``wb_valid``, ``wb_block``, ``wb_data``
     - out
     - 1, 8, 512
     - new word in cycle 51
   * - ``wb_dd``, ``wb_error``
     - out
     - 1, 8
     - as issued
   * - ``clamp_pulse``
     - out
     - 1
     - with ``wb_valid`` for an update that clamped or saturated

``urc_factor_store`` holds bank j of the word (bits 128j + 127:128j) in ``urc_sram_256x128`` instance ``g_bank[j].u_bank``. A read returns the word three cycles after ``fs_rd_valid``. A write takes effect two cycles after ``fs_wr_valid``. A read and a write in the same cycle are not allowed, and an assertion checks it.

Hardware
~~~~~~~~

.. list-table:: Multipliers
   :header-rows: 1

   * - unit
     - real multipliers
     - operations per update
   * - complex multipliers
     - 4 N of 18 x 18 signed
     - 26 complex products
   * - boundary cell
     - 2 of 19 x 18 signed
     - 12, each two real products
   * - scale unit
     - 1 of 18 x 18 unsigned
     - 12
   * - reciprocal
     - 2 of 18 x 11 unsigned
     - 5, each two products

Every multiplier is split over two pipeline stages at the middle of its second operand. A complex product takes three stages, and its rounding shift and accumulation take two more. The final add of an accumulation is 20 bits wide, because a shifted product beyond 19 bits saturates the result from a flag computed with the shift. The complex multipliers are busy in 26 of every 40 cycles per multiplier at N = 1, and in 26 of 40 cycle slots of the pair at N = 2.

.. list-table:: Engine alone, mapped to ASAP7 at the slow corner (estimate)
   :header-rows: 1

   * - N
     - cells
     - flops
   * - 1
     - 32,531
     - 4,408
   * - 2
     - 43,238
     - 5,850

These counts come from Yosys (``synth -booth``, ``dfflibmap`` and ``abc -D 941`` on the LVT and SLVT libraries) on the engine alone, before buffering. At N = 2, 3,217 of the flops hold the banks of updates in flight, because every bank carries a whole factor word besides the intermediate terms, and 461 form the write-back register. The rest are pipeline registers of the arithmetic units. After OpenROAD's ``repair_design`` (2,286 buffers) and ``repair_timing`` without wire parasitics, the worst setup slack at SS with 30 ps uncertainty is 0 ps, from -142 ps before sizing. The first halves of the 18 x 18 multipliers are the tightest stages and have no margin left for wires.

Convergence
~~~~~~~~~~~

The command ``PYTHONPATH=model python3 -m urc_model.engine`` runs ``demonstrate()``: 40 random four-antenna channels, each with a QPSK user and a QPSK interferer at half its amplitude and noise at the stated SNR per antenna. Each channel is trained with one DMRS symbol (twelve updates from initialization) and then runs 156 decision-directed updates on QPSK data. The table gives the combined error power relative to the reference on 400 fresh REs, in dB. "Optimum" uses the true covariance, "LS 12" the least-squares weights of the twelve DMRS REs, "float" the floating-point RLS with the same prior and forgetting factor 0.99, and "fixed" the engine's model.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - optimum
     - LS 12
     - float 12
     - fixed 12
     - float 168
     - fixed 168
   * - 5
     - -12.22
     - -10.72
     - -10.81
     - -10.81
     - -12.05
     - -12.05
   * - 15
     - -21.55
     - -20.03
     - -20.43
     - -20.43
     - -21.43
     - -21.43
   * - 25
     - -31.45
     - -29.93
     - -30.47
     - -30.47
     - -31.35
     - -31.35

After the DMRS the fixed-point engine is within 0.01 dB of the floating-point RLS and slightly better than least squares, because the prior regularizes twelve REs in four dimensions. Decision-directed updates then hold it within 0.2 dB of the optimum.

Verification
~~~~~~~~~~~~

``tests/unit/engine/run.py`` builds ``tests/unit/engine/engine_tb.sv`` with Verilator (or Icarus with ``--simulator iverilog``) into ``build/engine/`` for N = 1 and N = 2, runs every case in ``tests/cases/engine/`` and exits non-zero on any mismatch. The bench preloads the factor store, issues the updates back to back on the grid (with gaps where the case asks), writes each ``wb_data`` back through the factor store, and requires every write-back word, ``wb_block``, ``wb_dd``, ``wb_error`` and ``clamp_pulse`` to equal the model's and to appear exactly ``ENGINE_WRITE_CYCLE`` cycles after its issue. ``tests/unit/engine/gen_vectors.py`` writes the cases from the model.

.. list-table::
   :header-rows: 1

   * - case
     - updates
     - content
   * - ``random``
     - 300
     - random words, samples of random width, references, forgetting factors and gaps
   * - ``converge``
     - 144
     - three blocks, one DMRS symbol from initialization and three decision-directed symbols
   * - ``weak``
     - 72
     - samples near 60, where the weights saturate on every update
   * - ``silent``
     - 3,024
     - antenna 2 at zero for 3,024 updates at a forgetting factor of 0.99
   * - ``full_scale``
     - 2,400
     - full-scale samples, 1,800 updates at 1.0 and then 0x3FFFF and 0x1FFFF
   * - ``extremes``
     - 360
     - zero and one-LSB samples, forgetting factors from 0 to 0x3FFFF, gaps
   * - ``reset``
     - 120
     - six resets, each 10 cycles into an update that is then dropped, with the next issue in the first cycle after the reset
