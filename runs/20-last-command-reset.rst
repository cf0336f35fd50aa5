LAST_COMMAND after a core reset: a register reset bench and a spoiled copy
==========================================================================

A copy of the RTL whose core reset leaves ``LAST_COMMAND``'s command field as it was
passed every CI step at 8d71b0e. Commit 87c67ba adds a bench at the top's ports that
fails on it, and a CI step that shows it failing on that copy. No RTL, constraint,
flow, sign-off setting or locked bench file changed, so sign-off's inputs are release
2.1's and run 69's verdicts and figures stand. This record covers runs 72 and 73 at
7454d77, which put the case in the top bench, a locked file, and run 74, CI at 87c67ba.

Why no test saw the fault
-------------------------

The fault is one line in ``rtl/top/register_block.sv``: in the reset branch of the
register that holds ``LAST_COMMAND``, ``last_command <= '0;`` becomes an empty
statement, so a core reset clears the seen flag, bit 16, and leaves bits 15:0 holding
the last command. The interface gives the register a reset value of 0.

- Every core reset case of the top bench (``core_reset_case``, ``core_reset_in_check``,
  ``dark_line_reset``) sends commands at the first edges after the release, as those
  cases test which edge takes the first command. The command taken at E3 overwrites
  the field before any read.
- At power-up the field holds whatever the flip-flops start with. The Verilator runs
  start them at zero, so the first read after the power-up reset cannot tell.

First try in the top bench: 7454d77, runs 72 and 73
----------------------------------------------------

7454d77 ended the top bench's resets run with the case. CI from a clean clone at that
commit (run 72) passed 23 of 23 steps in 1,064 s, and a whole ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder (run 73, 4,850 s) gave SIGNOFF
PASS at both levels, ``make release`` (2,516 s) PASS at both levels and
``make check-handoff-cases`` (95 s) passed, every figure equal to run 69's and
``runs/signoff.csv`` unchanged. ``runs/release-2.1-run73`` holds that run's verdict
excerpts; its other excerpts equal run 69's but for the run's name and the times taken.
Every step took longer than in run 69 (the release 2,516 s against 1,564 s, the
stricter antenna deck on the top 1,799 s against 1,016 s); the cause was not looked
into.

Both runs were in clones without the locked copy beside them, where sign-off's lock
check is not applicable. In the project's checkout ``signoff lock`` failed::

    fail files: 1 of 12 locked files are missing or changed: tb/bench_pkg.sv
    LOCK FAIL

So the top bench cannot take the case, and runs 72 and 73 sign off a tree that the
project cannot hold. 87c67ba puts ``tb/bench_pkg.sv`` back to its locked text.

The register reset bench: 87c67ba
---------------------------------

``tb/concentrator_reset_tb.sv`` instantiates ``concentrator`` as the top bench does and
drives it with the top bench's ``Bench`` class, model and port monitors, so each read is
checked against the model. Its run ``last_command_reset``:

1. reads ``LAST_COMMAND`` after the power-up reset, against the model (0);
2. takes a command (0xE4F0, every lane) and requires it, with the seen flag, in the
   register, so that the run can tell the fault;
3. asserts and releases the core reset with no command queued, and checks that none
   was sent over it;
4. reads ``LAST_COMMAND`` against the model and against 0x00000 with its own message;
5. reads every top and lane register against the model.

``tests/cases/register_reset/last_command_reset.patch`` is the fault, and
``make check-register-reset-spoiled`` (in CI, beside the other steps) requires the run
to pass on the sources and fail on the spoiled copy::

    register_reset spoiled: unspoiled sources, runs last_command_reset
    last_command_reset    0.1 s  BENCH PASS
    register_reset spoiled: last_command_reset: Deliberate fault: LAST_COMMAND that a core reset does not clear
    register_reset spoiled: last_command_reset last_command_reset: BENCH FAIL last_command_reset: 3 errors, first error at cycle 69: read 0003: 0000e4f0, expected 00000000 (mask ffffffff)
    register_reset spoiled: every case fails, took 64 s

In the four-state simulator the run passes on the sources and fails on the copy with
four errors, the first the power-up read (``0000xxxx``). The bench is not one of
sign-off's benches, which are the locked ones.

Run 74: CI at 87c67ba
---------------------

``.ci/run`` from a clean clone with an empty home folder, alone: 23 of 23 steps passed
in 955 s. The sign-off step took 746 s (the lane's mutants 745 s, the top's 728 s), and
sign-off's bench, coverage and mutation checks give run 69's figures (top lines 98.3%,
branches 97.8%, 26 of 30 mutants). ``check-register-reset-spoiled`` ran beside the
others in 50 s::

    register_reset spoiled: last_command_reset last_command_reset: BENCH FAIL last_command_reset: 3 errors, first error at cycle 69: read 0003: 0000e4f0, expected 00000000 (mask ffffffff)
    register_reset spoiled: every case fails, took 50 s

What failed or went unchecked
-----------------------------

- Runs 72 and 73 ran at 7454d77, whose top bench differed from its locked copy; they
  are kept as run, but do not sign off a tree that the project holds.
- In the two-state simulator the flip-flops start at zero, so the power-up read of
  ``LAST_COMMAND`` shows the fault only in the four-state simulator; the read after the
  second core reset shows it in both.
- A probe at 87c67ba removed each of the 21 reset assignments of
  ``rtl/top/register_block.sv`` in turn and ran the twelve top bench runs and the
  register reset bench in Verilator. Four copies fail: ``command_seen`` and
  ``last_command`` the register reset bench, the ``SITE_BINS`` fields and the site
  counters the top's resets and lane_stress runs. Seventeen pass every run:

  - ``last_bin``: no run reads ``LAST_BIN`` after a core reset before a new bin word
    replaces it.
  - ``overflow``: no run asserts the core reset with an ``OVERFLOW`` bit set.
  - ``pending`` and ``reg_ack``: they are 1 at a core reset only while a register
    access is in flight or in its acknowledge cycle, and no run asserts the reset
    then; a stale ``pending`` would acknowledge a request before E3.
  - The other thirteen, read from the RTL and not proved: ``forwarded``, ``cfg_valid``,
    ``answer_valid``, ``request_write``, ``bus_write``, ``request_addr``,
    ``request_wdata``, ``bus_addr``, ``bus_wdata`` and ``answer_data`` are used only
    together with ``pending`` or ``cfg_valid``, or are loaded again at the first edge
    after the release or when a request is taken; ``reg_rdata`` is defined only with
    ``reg_ack``; and ``bin_toggle`` and ``bin_seen``, once they differ after a reset,
    load ``SITE_BINS`` from ``LAST_BIN``, which the reset clears, and a zero field
    changes no site. So no output can show these resets.

  The first three groups, four resets, can be shown at the ports and have no test; they
  are listed here, not mended.
