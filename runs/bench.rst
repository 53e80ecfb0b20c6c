==============================
Bench, coverage and mutants
==============================

These runs are ``signoff run`` with ``--only design,bench``, ``coverage``
and ``mutants`` on the top's configuration, on 4 to 8 cores.

Mutants on the RTL as Yosys reads it
====================================

The first mutant run stopped before drawing any mutant, because with no
mutant on every bench run failed on the RTL as Yosys reads it::

   error run: with no mutant on, run test=workload of sce_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL: output beat 0 (step 0, beat 0 of 246):
   expected tdata=026a010800750063 ... seen tdata=0006000500040000

Swapping in the Yosys reading of one module at a time showed that only
``sce_receiver`` differed. A lockstep comparison of the two readings put the
difference in the lane compaction, which used a variable part-select on the
left-hand side. The block now uses constant lane indices (commit efd27fe), and
the two readings agree over 20,000 random cycles.

Survivor
========

The next run caught 29 of 30 mutants over all modules and 20 of 20 in control
logic. The survivor was a stuck bit of the width in one lane's column mask::

   survivor 28 (all): rtl/sce_fire_leak.v:71: u_tile_10.last_column[0] stuck at 1
   in '{result_word, LANE} > last_column'

Only a map of 16w + 13 columns, with a firing neuron just past the last
column, shows it. The ``edges`` case now runs widths 13, 29, 45 and 61 with a
spike in the last column (commit 9df98d3).

Results
=======

=======================  ===========================  =========================
Check                    Before                       After
=======================  ===========================  =========================
bench, nine runs         pass, 6,235 cycles a step    pass, 6,235 cycles a step
coverage, lines          99.65%                       not rerun
coverage, branches       99.43%                       not rerun
mutants, all modules     29 of 30                     30 of 30
mutants, control logic   20 of 20                     20 of 20
=======================  ===========================  =========================

The "after" mutant figures come from the run on the encoder change (commit
4b4508a), which also holds the new edges case. Coverage was last measured
before the encoder change; the CI run measures it again at every landing.

Saturation at the tile
======================

The tile's sign-off run on the rebuilt tile (run ``sce_tile_reset``) caught 27
of 30 mutants. The three survivors all sat in saturation logic::

   survivor 14 (all): rtl/sce_fire_leak.v:59: fire_leak.lanes[11].sum[16] stuck at 1 in '!sum[16]'
   survivor 19 (all): rtl/sce_accumulator_group.v:47: groups[8].group.cells[1].sum[12] stuck at 1 in '!sum[12]'
   survivor 26 (all): rtl/sce_accumulator_group.v:47: groups[14].group.cells[2].sum[12] stuck at 0 in '!sum[12]'

No case drove a 12-bit sum or a membrane to its limits across the tile. The
random cases use small weights at a low spike density, ``edges`` saturates
only column 20, and no case overflowed the membrane sum, so lines 58 and 59
of ``rtl/sce_fire_leak.v`` were never reached. A membrane needs 16 steps of
the largest current before the 17th can overflow it.

The new ``saturation`` case (seed 17, 20 steps, 914 input beats, 8,395
cycles) gives all 16 tiles the same kernels. It saturates every accumulator
cell both ways on a 2 x 64 map and every fire-and-leak lane both ways on a
2 x 16 map, and the thresholds are set so that exactly the neurons that
reached a limit fire. The generator asserts those fire patterns.

=========================  =======================  =======================
Tile, ``sce_tile.toml``    Before                   With ``saturation``
=========================  =======================  =======================
mutants, all modules       27 of 30                 30 of 30 (same draw)
mutants, control logic     20 of 20                 20 of 20
coverage, lines            97.9% (141 of 144)       99.3% (143 of 144)
coverage, branches         96.7% (58 of 60)         98.3% (59 of 60)
=========================  =======================  =======================

The one line left is ``rtl/sce_kernel_table.v`` line 53. These figures come
from ``signoff run --only mutants`` and ``--only coverage`` on a worktree at
commit 161b65b with the case added (landed as b2abafd), on 2 cores. Gate-level runs of the case
on the netlists have not been made yet; the next full sign-off makes them.

Encoder arrays and the top's mutants
====================================

The RTL change to the encoder's prefix registers (see the specification's
freeze section) changed the text that the mutants are drawn from, so the
top's draw moved. ``make bench-top`` on that change passed bench (six
checks), coverage (lines 99.7%, branches 99.5%) and mutants: all modules 30
of 30, control logic 19 of 20. The survivor is in tile code that the change
does not touch::

   rtl/sce_membrane_port.v:39: u_tile_1.membrane_port.read_request stuck at 1

With it the membrane macro is read in every cycle, which costs power but
changes no output, so the bench cannot see it yet. It stays listed until a
check of the macro's enable lands.

Mutant baseline and the locale
===============================

One earlier mutant run with LANG unset failed its baseline on every bench
run (all output data zero), and CI has set LANG since then. The log of that
run is lost. Five later runs with LANG unset or under ``env -i`` (tile and
top, at the present commit and at commit 8334bac) all passed their baseline,
and gave the same mutants, the same mutated RTL and the same bench logs as a
run with ``LANG=C.UTF-8``. The command runs its Python with ``-I``, which
with no locale switches to UTF-8 and passes ``LC_CTYPE=C.UTF-8`` to the tools
it starts. None of Yosys, ABC, Verilator or the compiled bench sets a locale
from the environment, and every project input is ASCII. So the locale is not
the cause, and the cause of that failure is open. The one remaining
candidate, a reduced PATH that picks the older Verilator in ``/usr/bin``, was
tried at commit 2ff20a4: ``signoff run signoff/sce_tile.toml --only mutants``
under ``env -i`` with HOME set, LANG unset and ``/usr/bin`` first on PATH
built the bench with Verilator 5.032 (Debian), and its baseline passed on
every bench run (``PASS mutants 2 of 2``). So neither the locale nor that
Verilator reproduces the failure, and without its log the cause cannot be
read; it stays open. CI still sets LANG, which does no harm.

Reset in the fire pass
======================

A fault that leaves the fire return's last register out of reset
(``rtl/sce_broadcast.v`` line 76, ``fire_valid <= 1'b0`` replaced by an empty
statement) passed every bench run. Built by hand into a copy of the RTL with
the bench command line that ``signoff`` writes (``bench/build.log.cmd``), the
eleven runs passed with it. The fault shows only when reset reaches the
broadcast while a fire word is in the return pipeline: the register then
keeps its valid through reset, and the encoder takes one stale word in its
first cycle out of reset, which shifts every row after it. A build of the
bench with a probe on the fire return (outside the repository) showed that
no run dropped reset there: in run ``reset`` the register's last fire cycle
ended one cycle before the broadcast's reset took effect.

Run ``reset_fire`` (commit 07ad408) takes step 0 of the ``reset_post`` case
alone with fixed stimulus (sink always ready, no gaps, strobe after TLAST),
measures it, then drops reset twelve times, 3 cycles apart from the step's
middle, each after running the step again from reset with its output beats
checked, and ends with the whole step from a last reset. With the probe
build, two of the twelve resets (the 10th and 11th) reached the broadcast
while ``fire_valid`` was high. Results::

   fault in, assertions left out (-DSYNTHESIS), run reset_fire:
   BENCH FAIL: output beat 0 (step 0, beat 0 of 70): expected tdata=0849083d08380442
   tkeep=ff tlast=0, seen tdata=0949093d09380542 tkeep=ff tlast=0 (test reset_fire,
   case reset_post, cycle 31620)

   fault in, assertions in: the encoder's assertion "fire word for a full row
   buffer" fails first, at the same reset.

   no fault: BENCH PASS, 40,102 cycles.

``signoff run signoff/sce_top.toml --only lock,design,bench,coverage,mutants
-j 12`` at commit 07ad408 passed: bench 15 of 15 items (twelve runs, 31.3 s of
simulation against the 40 s that the command allows), coverage lines 99.89%
(925 of 926), branches 99.48% (386 of 388), mutants 30 of 30 over all modules
and 20 of 20 in control logic, the same draw as before, since the RTL did not
change. The command's draw does not hold this fault, so the failing run above
is the only evidence that the new run catches it. The run has not been made
on the synthesized or final netlists (``gatesim``), which needs the top's
layout chain to be rebuilt.

Weaknesses found on the way
===========================

* The membrane macro's new check has been seen to fail only through its
  row-spacing rule. Its word-order and write rules have not been shown to
  fail on a bad input.
* Runs of the RTL bench built by hand with Verilator's random start values
  (``+verilator+rand+reset+2``, not what ``signoff`` runs) fired the latency
  assertions of ``rtl/sce_tile.v`` and ``rtl/sce_broadcast.v`` before reset
  for some seeds, because their ``reset_seen`` flag starts random there. The
  assertions are for simulation only and do not reach a netlist.
* The 24-cycle bound from the broadcast to the last accumulator is checked
  by those RTL assertions, so netlist runs do not check it.
