Sizing of ``ROTATION_MULTIPLIERS``
==================================

The partition's size follows the rotation engine's complex multipliers. The first full synthesis of ``urc_part`` was made at each value that the schedule allows, with the flow's own synthesis stage (``make part-synth``, the value overridden for the run only). N = 3 is excluded, since the engine's serial path needs 38 cycles from the word's arrival against about 33 available at a 40-cycle latency bound, and elaboration stops on it.

.. list-table::
   :header-rows: 1

   * - N
     - ``urc_part`` cells (Yosys, after mapping)
     - engine alone
     - real multipliers in the engine
     - build
   * - 1
     - 71,798
     - 32,531
     - 9
     - ``build/sizing_n1``
   * - 2
     - 85,455
     - 43,238
     - 13
     - ``build/urc_part`` (flow run 003)

Both values lie far above the planned 28,000 cells, and N = 1 lies nearest, so ``urc_pkg`` sets ``ROTATION_MULTIPLIERS`` to 1. The update interval is then 40 cycles and each block takes six updates a symbol, on every fourth subcarrier. The partition and top benches were regenerated for N = 1 and pass the sign-off bench check (``update_cycles`` 40 at the partition, 39.76 at the top, ``symbol_cycles`` 32,800).

The excess over the plan comes from the engine's registers (5,850 flops at N = 2, of which 3,217 hold the state of the three updates in flight), from thirteen 18x18 multipliers, and from the prefix adders and low-threshold mapping that the 941 ps period needs. The planned size is an estimate that the first synthesis replaces, and the excess stands as an open item of the size target.
