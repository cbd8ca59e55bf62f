Mutants and the tests that answer them
======================================

The first mutant runs with a passing bench (commit 8fda23c) caught 25 of 30 mutants over all modules and 18 of 20 in control logic at the top, and 28 of 30 and 16 of 20 at the partition. Each survivor got a better test where a legal stimulus can reach it (commit 9e805ae). The overflow run gained 80 events: 64 in which every quadrant puts a different bin at a peak while the engines add 4, 8 or 12 to one bin in one cycle, alone and in every combination, and 16 with seeds exactly on the rounding edges of the window's start cell under four configurations that set every ratio bit both ways. The core-reset run gained a reset of two cycles, the shortest legal one, while every engine is dealing, with the next event offered in the first cycle after it. The workload run now fails when the seed interval is above 64 units over the engines, rounded up (22 cycles at three engines).

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all / control
     - After, all / control
   * - ``vsf_top``
     - 25 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - ``vsf_quadrant``
     - 28 of 30 / 16 of 20
     - 30 of 30 / 17 of 20

Coverage after the change: top 99.56% of lines and 99.53% of branches, partition 98.82% and 98.26%. The unreached branches are the saturation of the 16-bit histogram counts, which no legal event reaches, since a quadrant gets at most 128 seeds of 256 triplets, 32,768 counts. The bench's 11 runs take 6.6 s in Verilator.

Killed: the increment bit of a bin hit by two engines in one cycle (top 24, by the split events), a single engine adding four (partition 24), a ratio bit stuck (partition 0, by the edge events) and the dealer's buffer select (partition 113, by the workload's interval bound).

Left, each changing no output under any legal input. Each was also applied to a copy of the RTL, and no run fails on it.

- Top 14 inverts the clock of one candidate-store entry. The entry updates half a cycle early, which would show only if an engine read it in the cycle it is written, and every write comes at least four cycles after the entry's last read.
- Top 16 holds ``map2_read`` at 1. The extra layer-2 reads are answered but never written into the candidate store, whose writes follow ``map1_read``. The map controller's read-latency assertion catches it in simulation, but the mutant check runs without assertions.
- Top 99 and partition 111 change when ``seed_offset`` loads. The value is used only after ``fill_start`` has copied it, so loading it in more cycles gives the same value wherever it is used. Top 99 is proved equivalent on the window unit with free inputs (a miter in SymbiYosys with ``abc pdr``). The same proof for 111 had not finished after 50 minutes, so 111 rests on the argument.
- Partition 109 holds a bin's update enable at 1. It drives only that bin's clock-gate enable, and with no hit the increment is 0, so only power changes.
- Top 102 removes the reset of the first pipeline valid of an engine. That valid follows the dealer's output, which the first reset edge clears, so the second edge of any legal reset clears it too.
- Partition 115 ignores one engine's valid for one bin. The term it adds is the summed count of the engines that hit that bin, which the leading engine adds already, and after a legal reset that sum is zero.
