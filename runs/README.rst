Runs
====

Each row is a run that decided something. Timing is at the slow corner in mode
``func`` unless the record says otherwise, and hold at the fast corner once a tree is
built. Area is the standard-cell area placed, without fill. The record of each run
gives the reports it rests on, the cause of what failed and the fix. From run 43 on,
WNS is the top's worst setup in ``func150`` and hold the top's worst in any mode, as
sign-off reads them.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 12 9 9 9 8 7 11

   * - run
     - record
     - commit
     - stage
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area um2
   * - 1
     - :doc:`01-lane-placement`
     - a51b11d
     - lane placed
     - -0.590
     - -10.877
     -
     -
     -
     - 361,158
   * - 2
     - :doc:`01-lane-placement`
     - b8c436d
     - lane placed, repaired
     - +1.135
     - 0
     -
     -
     -
     -
   * - 3
     - :doc:`02-lane-routing`
     - b8c436d
     - lane global route, equal channels
     -
     -
     -
     - 1,006
     -
     -
   * - 4
     - :doc:`02-lane-routing`
     - b8c436d
     - lane routed, ECO
     - +0.432
     - 0
     - +0.089
     - 12
     - 0
     - 367,026
   * - 5
     - :doc:`03-lane-signoff-trial`
     - 887400b
     - lane sign-off, all but function
     - +0.313
     - 0
     - +0.054
     -
     - 0
     - 367,030
   * - 6
     - :doc:`04-top-placement`
     - 887400b
     - top placed
     - -0.169
     - -0.169
     -
     -
     -
     - 792,000
   * - 7
     - :doc:`04-top-placement`
     - 887400b
     - top clock tree
     - -1.262
     - -4.309
     - +0.035
     -
     -
     - 827,000
   * - 8
     - :doc:`05-bench-bring-up`
     - 119812d
     - bench on RTL
     -
     -
     -
     -
     -
     -
   * - 9
     - :doc:`06-lane-clock-signoff`
     - f0ff984
     - lane sign-off, whole
     - +0.198
     - 0
     - +0.118
     -
     - 0
     -
   * - 10
     - :doc:`07-top-route-signoff`
     - 828623d
     - top routed, sign-off timing and layout
     - +0.104
     - 0
     - +0.015
     -
     - not judged
     -
   * - 11
     - :doc:`08-mutants`
     - 6fdb3c4
     - mutants at both levels
     -
     -
     -
     -
     -
     -
   * - 12
     - :doc:`09-clean-rebuild-and-fixes`
     - 279671e
     - both levels rebuilt, whole sign-off
     - +0.104
     - 0
     - +0.015
     -
     - 224
     - 835,960
   * - 13
     - :doc:`09-clean-rebuild-and-fixes`
     - 83db10f
     - wider lane pins, buffer halo, whole sign-off
     - -0.023
     - -0.023
     - +0.022
     -
     - 10
     - 829,630
   * - 14
     - :doc:`10-signoff-wires-and-views`
     - 48414cc
     - kit via resistances, pin band closed between pins, top whole sign-off
     - -0.435
     - -3.499
     - +0.036
     -
     - 0
     - 832,478
   * - 15
     - :doc:`10-signoff-wires-and-views`
     - 2844e27
     - wire capacitance scaled per corner, top whole sign-off
     - +0.025
     - 0
     - +0.028
     -
     - 0
     - 833,637
   * - 16
     - :doc:`10-signoff-wires-and-views`
     - 15932c2
     - lane hold margin 0.07 ns, top ECO to its margin, both levels whole sign-off
     - +0.030
     - 0
     - +0.033
     -
     - 0
     - 829,736
   * - 17
     - :doc:`11-survivors-resets-and-clock-budgets`
     - 0c00ba8
     - sign-off 1.6d, exact reset and abort checks, derived clock budgets, both levels whole sign-off
     - +0.030
     - 0
     - +0.033
     -
     - 0
     - 829,736
   * - 18
     - :doc:`11-survivors-resets-and-clock-budgets`
     - c810f14
     - the lane's own bench as its design bench, both levels whole sign-off
     - +0.030
     - 0
     - +0.033
     -
     - 0
     - 829,736
   * - 19
     - :doc:`12-release-1.0`
     - 936218f
     - both levels whole sign-off in a clean clone, the tool rows tried again
     - +0.030
     - 0
     - +0.033
     -
     - 0
     - 829,736
   * - 20
     - :doc:`12-release-1.0`
     - 016e820
     - release run: both levels whole sign-off in the project's checkout, hand-off views and checks, release verdicts
     - +0.030
     - 0
     - +0.033
     -
     - 0
     - 829,736
   * - 21
     - :doc:`13-release-1.1`
     - fa28e3d
     - both levels whole sign-off with the query-built clock trees; the top fails one antenna net into a lane
     - +0.082
     - 0
     - +0.052
     -
     - 0
     - 814,334
   * - 22
     - :doc:`13-release-1.1`
     - 54d6bda
     - release run: both levels whole sign-off in the project's checkout, hand-off views and checks, release verdicts
     - +0.082
     - 0
     - +0.052
     -
     - 0
     - 814,339
   * - 23
     - :doc:`14-release-1.2`
     - 7dc3040
     - tries of the release 1.2 ECO on a copy of run 22's routed top, each routed and extracted (the flow's figures), the last ones judged by sign-off's groups
     - +0.066
     - 0
     - +0.053
     -
     - 0
     - 816,650
   * - 24
     - :doc:`14-release-1.2`
     - 7dc3040
     - whole sign-off of the lane, release 1.1's top and the ECO'd top; the lane's faults and the clock check fail on the ECO's integration
     - +0.082
     - 0
     - +0.052
     -
     - 0
     - 816,650
   * - 25
     - :doc:`14-release-1.2`
     - ab7afc4
     - the same with the integration mended; flat timing reads +0.104 ns on a read data path, below release 1.0's
     - +0.082
     - 0
     - +0.052
     -
     - 0
     - 816,650
   * - 26
     - :doc:`14-release-1.2`
     - 5ca8944
     - release run of release 1.2: whole sign-off of all three configurations in the project's checkout, hand-off views and checks, release verdicts
     - +0.083
     - 0
     - +0.052
     -
     - 0
     - 816,690
   * - 27
     - :doc:`15-release-1.3`
     - 20993fc
     - scratch tries of the spare stage and a metal-only trial, then a whole sign-off of both levels with spares; figures not kept, the run's build folder went with its machine
     -
     -
     -
     -
     -
     -
   * - 28
     - :doc:`15-release-1.3`
     - 27de6bb
     - release run, stopped: the lane's chain-cut fault picked a spare flip-flop, and CI's placed check counted the spare flip-flops as unclocked
     -
     -
     -
     -
     -
     -
   * - 29
     - :doc:`15-release-1.3`
     - ccd5ebe
     - release run: whole sign-off of both levels with spares (lane OPEN on mutants, top on levels); its machine was shut down during make release
     - +0.168
     - 0
     - +0.035
     -
     - 0
     -
   * - 30
     - :doc:`15-release-1.3`
     - ccd5ebe
     - release run of release 1.3 on a new machine: whole sign-off of both levels, own checks, hand-off views and checks, release verdicts; the metal-only trial on a scratch copy of its routed top; area with the spares, as sign-off records it in runs/signoff.csv
     - +0.168
     - 0
     - +0.035
     -
     - 0
     - 837,451
   * - 31
     - :doc:`16-release-1.3-ties`
     - add93a9
     - scratch layouts of both levels with tie cells shared on the banks' pins, routed; lane utilization 54.77%; sign-off timing alone; the metal-only trial and the stricter antenna check on its routed top; timing (sign-off) and area are the lane's
     - +0.388
     - 0
     - +0.115
     -
     - 0
     - 365,104
   * - 32
     - :doc:`16-release-1.3-ties`
     - f682dca
     - release run, stopped: the top's faults check ran before make had written the top's routed views; CI's floorplan check read the stage before the spares
     - +0.104
     - 0
     - +0.039
     -
     - 0
     - 831,240
   * - 33
     - :doc:`16-release-1.3-ties`
     - 1842429
     - release run of release 1.3: whole sign-off of both levels, own checks, stricter antenna check, hand-off views and checks, release verdicts; area with the spares, as sign-off records it in runs/signoff.csv
     - +0.104
     - 0
     - +0.039
     -
     - 0
     - 831,240
   * - 34
     - :doc:`16-release-1.3-ties`
     - 06339bf
     - make signoff from a clean scratch clone with the antenna check started early: 2,813 s, layouts and sign-off figures equal to run 33's
     - +0.104
     - 0
     - +0.039
     -
     - 0
     - 831,240
   * - 35
     - :doc:`17-release-1.4`
     - ff76467
     - ECO stage on run 33's routed top, 6 spares wired in metal, 22 nets rerouted; the ECO'd top's sign-off: 28 passed, frozen 11 of 11, goals met; fails explained in the record
     - +0.104
     - 0
     - +0.039
     -
     - 0 routed; sign-off read an unjudged lane GDS
     - 831,240
   * - 36
     - :doc:`17-release-1.4`
     - f83e7de
     - first release run of release 1.4: lane OPEN (mutants), ECO'd top OPEN (mutants, levels), release 1.3's top FAIL on faults, whose copies lacked the ECO'd top's views; own checks 16 of 16, 3,282 s
     - +0.104
     - 0
     - +0.039
     -
     - 0
     - 831,240
   * - 37
     - :doc:`17-release-1.4`
     - 68c04c4
     - CI from a clean clone with an empty home folder, beside run 36's sign-off of the lane: 21 of 21 steps in 988 s
     -
     -
     -
     -
     -
     -
   * - 38
     - :doc:`17-release-1.4`
     - 122db63, 4bdff47
     - release run of release 1.4: whole sign-off of the lane, release 1.3's top and the ECO'd top (release 1.3's top signed off again after a stray process wrote into its folder), own checks 16 of 16, stricter antenna check, hand-off views and checks, release verdicts; layouts byte for byte run 33's and run 36's
     - +0.104
     - 0
     - +0.039
     -
     - 0
     - 831,240
   * - 39
     - :doc:`17-release-1.4`
     - 4bdff47
     - both 'tool:' mutant rows tried again on run 38's build with sign-off 1.6d (``--only mutants``): lane and ECO'd top 25 of 30 each, the same survivors; the lane's timing views read again, one corner a session
     -
     -
     -
     -
     -
     -
   * - 40
     - :doc:`17-release-1.4`
     - db1343c
     - CI from a clean clone with an empty home folder, alone: 21 of 21 steps in 793 s
     -
     -
     -
     -
     -
     -
   * - 41
     - :doc:`17-release-1.4`
     - df05769
     - release run of release 1.4 at one commit: make signoff --record 3,589 s, make release 2,627 s, check-handoff-cases 72 s; lane OPEN (mutants), release 1.3's top OPEN (levels), ECO'd top OPEN (mutants, levels), own checks 16 of 16; release verdicts fail on those rows only; layouts and figures equal run 38's
     - +0.104
     - 0
     - +0.039
     -
     - 0
     - 831,240
   * - 42
     - :doc:`17-release-1.4`
     - 5199ec6
     - CI from a clean clone with an empty home folder, alone: 21 of 21 steps in 821 s
     -
     -
     -
     -
     -
     -
   * - 43
     - :doc:`18-release-2.0`
     - 851218a
     - release 1.4's routed lane and top (run 41's build) timed in func150: sign-off lane setup -0.437, top -0.421, outputs -0.298 (reg_rdata[3]), recovery -0.080, the lanes' clock pins 0.521 short of their views' period
     - -0.437
     -
     -
     -
     -
     -
   * - 44 to 52
     - :doc:`18-release-2.0`
     - d7deb45 to 00fab1c
     - both levels built against func150, and the attempts at each failing group (the record's table); sign-off's slack, clocks, electrical, antenna and crossings checks each time
     -
     -
     -
     -
     -
     -
   * - 54
     - :doc:`18-release-2.0`
     - 00fab1c
     - make signoff --record from an empty build folder: lane FAIL (crossings, fault counter_ungated at 91.60% gating), top FAIL (lock, antenna 236.55 in the stricter deck, crossings, shift hold -0.012 at seq_bin[3]); own checks failing: gating, flat timing, clock, spares
     - +0.064
     -
     - -0.012
     -
     -
     -
   * - 55, 56
     - :doc:`18-release-2.0`
     - 00fab1c
     - the sums late without their synthesis margin; CI (failed only check-gating); the ECO's port reference read again (lost with its build folder)
     -
     -
     -
     -
     -
     -
   * - 57
     - :doc:`18-release-2.0`
     - cfd3f26 in part
     - both levels with run 54's fixes: sign-off slack, clocks, electrical, antenna and crossings pass at both levels; lane hold +0.109 (bank enable), flat hold +0.048
     - +0.098
     - 0
     - +0.011
     -
     -
     -
   * - 58
     - :doc:`18-release-2.0`
     - cfd3f26
     - lane enables and top hold pass: lane hold +0.119, top func hold +0.109, flat +0.115; seq_bin func150 +0.049, shift hold +0.001; stricter antenna deck: no marker; lock and sdc tried without the against key
     - +0.049
     - 0
     - +0.001
     -
     -
     -
   * - 59
     - :doc:`18-release-2.0`
     - bed2fcb
     - release run, stopped in the lane's sign-off when run 60 gave the sequencer outputs a wider window; its layouts equalled run 58's
     -
     -
     -
     -
     -
     -
   * - 60
     - :doc:`18-release-2.0`
     - f67da5c in part
     - the sequencer output leaves at 1.75 ns on run 58's lane: seq_bin func150 +0.065, shift hold +0.026, no hold cell on the data path; check-floorplan failed the lane at 55.17%
     - +0.065
     - 0
     - +0.026
     -
     -
     -
   * - 61
     - :doc:`18-release-2.0`
     - b64b758
     - lane hold passes, power recovery and the scan_out aim of func150: lane 54.95%, hold +0.119, func150 setup +0.253; the top on it: seq_bin func150 -0.003 after the ECO sized port buffers down
     - -0.003
     -
     - +0.033
     -
     -
     -
   * - 62
     - :doc:`18-release-2.0`
     - f67da5c
     - the ECO without its own seq_bin hold aim: sign-off's slack at the top passes in all three modes, seq_bin func150 +0.057, shift hold +0.033; flat setup +0.876 (func), +0.051 (func150), hold +0.082
     - +0.057
     - 0
     - +0.033
     -
     -
     -
   * - 63
     - :doc:`18-release-2.0`
     - f67da5c, 7119be6
     - release run: make signoff --record at f67da5c from an empty build folder 5,726 s (lane FAIL on one fault, mended in 7119be6; top OPEN: mutants, sdc, levels; own checks 16 of 16; hand-off checks pass; stricter antenna deck: no marker), then at 7119be6 on its build make release 3,089 s (lane fails only mutants, top mutants, sdc, levels) and check-handoff-cases 156 s
     - +0.057
     - 0
     - +0.033
     -
     - 0
     - 831,345
   * - 64
     - :doc:`18-release-2.0`
     - 9f96bbf
     - CI from a clean clone with an empty home folder, alone: 22 of 22 steps in 1,295 s, over the 20-minute aim (mutants 977 s on four jobs)
     -
     -
     -
     -
     -
     -
   * - 65
     - :doc:`18-release-2.0`
     - 86c5eb8
     - CI from a clean clone with an empty home folder, alone, the sign-off runs on six jobs: 22 of 22 steps in 1,056 s
     -
     -
     -
     -
     -
     -
   * - 66
     - :doc:`19-release-2.1`
     - before b5067fb
     - lane routed with the mend and a read slot of three idle cycles in 256: 55.21%, over the 55% bound; two spare and recovery trials at 55.18 and 55.20%
     -
     -
     -
     -
     -
     - 370,359 (lane)
   * - 67
     - :doc:`19-release-2.1`
     - b5067fb
     - both levels routed with the line gap; sign-off's slack, clocks, sdc, electrical and crossings pass at both levels (lane 54.96%)
     - +0.082
     - 0
     - +0.012
     - 0
     -
     - 843,284
   * - 68
     - :doc:`19-release-2.1`
     - 847a4e4
     - make signoff from an empty build folder, 3,028 s: lane PASS; top FAIL on its stale levels row and OPEN on its mutation score (25 of 30, a survivor in the new read logic); own checks 16 of 16, hand-off checks and stricter antenna deck pass
     - +0.082
     - 0
     - +0.012
     - 0
     - 0
     - 843,284
   * - 69
     - :doc:`19-release-2.1`
     - a7c6e5b
     - release run: make signoff --record from an empty build folder 2,459 s (lane and top SIGNOFF PASS, own checks 16 of 16, hand-off checks pass, stricter antenna deck: no marker), then on its build make release 1,564 s (both PASS) and check-handoff-cases 54 s
     - +0.082
     - 0
     - +0.012
     - 0
     - 0
     - 843,284
   * - 70
     - :doc:`19-release-2.1`
     - a7c6e5b
     - CI from a clean clone with an empty home folder, beside make release: 20 of 22 steps in 772 s; the mutant proofs and gate cases stopped on patches of the old lane
     -
     -
     -
     -
     -
     -
   * - 71
     - :doc:`19-release-2.1`
     - 0850b96
     - CI from a clean clone with an empty home folder, alone: 22 of 22 steps in 678 s
     -
     -
     -
     -
     -
     -
   * - 72
     - :doc:`20-last-command-reset`
     - 7454d77
     - CI from a clean clone with an empty home folder, alone: 23 of 23 steps in 1,064 s, the new spoiled copy of ``LAST_COMMAND``'s reset failing the top's resets run
     -
     -
     -
     -
     -
     -
   * - 73
     - :doc:`20-last-command-reset`
     - 7454d77
     - make signoff --record from an empty build folder 4,850 s (lane and top SIGNOFF PASS, own checks 16 of 16, hand-off checks pass, stricter antenna deck: no marker), then on its build make release 2,516 s (both PASS) and check-handoff-cases 95 s; figures as run 69; the top bench differed from its locked copy, which a clone does not compare
     - +0.082
     - 0
     - +0.012
     - 0
     - 0
     - 843,284
   * - 74
     - :doc:`20-last-command-reset`
     - 87c67ba
     - CI from a clean clone with an empty home folder, alone: 23 of 23 steps in 955 s, the spoiled copy of ``LAST_COMMAND``'s reset failing the register reset bench
     -
     -
     -
     -
     -
     -
