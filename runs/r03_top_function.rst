R03: top function, bench and mutants
====================================

The top's RTL was first run against the testbench written from the
specification, then changed where the bench and synthesis showed a fault.
Each line is ``signoff run signoff/zebu_ddc.toml --only ...`` on the commit
named.

.. list-table::
   :header-rows: 1

   * - commit
     - check
     - result
   * - 7cffd3f
     - bench
     - 8 of 10 runs pass; ``apbreset`` and ``resetmin`` fail
   * - b46ffca
     - bench
     - 10 of 10; interval 4, first beat 10, pass-through 2
   * - b46ffca
     - coverage, mutants
     - coverage passes; mutants 22 of 30 (bar 26), control 20 of 20
   * - after the mutant tests
     - bench, mutants
     - 11 of 11 runs; mutants 28 of 30, control 20 of 20

Bench failures and fixes:

``apbreset``::

    ERROR 707.921 ns: APB read of 008: no apb_pready after 41 wait states, at most 40 allowed

An access whose setup phase fell in the last cycle of the APB reset
synchronizer was never answered: the slave's state machine left idle only on
a setup phase. It now also takes an access phase that it has not answered.

``resetmin``::

    %Error: zebu_ddc.sv:750: Assertion failed in zebu_ddc_tb.dut: evaluation tiles out of step

The assertion ran from time 0 on a random start state, before the first reset
edge. The RTL's own checks now start one cycle after the reset has acted.

Throughput. With the walker reading the next metadata line only after the last
plane read of the current line, each line boundary cost one memory latency:
the interval was 4.19 cycles at a 20-cycle return latency, 5.14 at 40 and
7.05 at 60. With metadata read up to two lines ahead it is 4.00 at 20 and 40,
and 4.14 at 60.

Mutants. Eight of 30 survived at first. Six were caught by new tests: ties and
single sticky bits at every leading-one position in every lane, range records
that differ across a carry into each bit, an extreme at each of the 256
samples, a pass whose lines commit at line 2,048 and up, and a check of the
valid and ready outputs 1 ps after each reset falls. The two survivors are
listed in the verification document, section "Mutants".
