Pokeweed-RCD design review
==========================

The plan was read by reviewers who had no part in it, against the
requirements, the kit's SRAM datasheets, Liberty and LEF, and the sign-off
tool's manual. A second reading of the plan against the requirements raised
three more cases (A1 to A3). Each case that held is fixed in the
specification, and each has a test or run that covers it. The changes that
followed (the turn-back at ingest, the synchronized reset and the start marks)
were reviewed again by a reader who had no part in them and saw only the
requirements and the specification. That reading gave B1 to B8. B9 came
later, from comparing the RTL's input queue with framing rule 3 while the
bench was extended for a surviving mutant.

Release 2.0 changed the architecture in two places, the clock gates of the
section *Power* of the plan and the report queue, and its RTL was read
again by a reader who had no part in it. That reader co-simulated every
changed unit against release 1.1's with random inputs and resets (one to
three million cycles each, every output compared in every cycle), proved the
new report queue equal to 1.1's at the ports with SBY, and traced each
gate's enable by hand. No fault was found at the ports. C1 and C2 are that
reading's results. The per-bank queue gates in ingest came after it, from
the clock tree (C3), and had a second reading of their own.

Release 3.0 (the 133 MHz grade) began from a reading of release 2.0's
repository at be3c515, which raised four findings (D1 to D4). D5 came out of
the work on D1, when the wire parasitics were fitted to the extraction.

====  ==============================================  ========  ==============================================  ==============================================
Id    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==============================================
R1    Four tones of -2048 under four -1 chips sum to  high      Tile sums are 2 x 15 bits in the lanes and in   Bench run ``test=edges``: full-scale negative
      +8192, which wraps a 14-bit tile sum to                   cancel, and the estimate is kept in 13 bits     tones under an all-minus tile on I and Q,
      -8192. The lane squares -512 where the model              (-2048 to +2048) until the saturating           through a sweep and a cancel, against the
      saturates to 511, and cancel leaves -2048                 subtract.                                       model.
      instead of 0.
R2    With 12 lanes a sweep is 22 passes, codes 0 to  high      Lanes whose code is 256 or more are disabled    Bench run ``test=code_edges``: users on codes
      263. Codes 256 to 263 would overwrite store               and clock-gated, write nothing and add nothing  0 to 7 and 255, reports and mean compared bit
      words 0 to 7 and the mean would sum 264                   to the sum, and the mean is over exactly 256    for bit with the model.
      energies.                                                 codes.
R3    A cancel write one cycle after its read lands   medium    The read-to-write lag is 7 (odd), writes take   Assertions in rcd_bank_port, active in every
      on a later read cycle of port B, which the                the cycles between reads, a pass is 295         bench run: port B never reads and writes in
      macro does not arbitrate.                                 cycles, and the next sweep waits for the last   one cycle, never writes outside the slot in
                                                                write.                                          process, and ports A and B never share a slot.
R4    Flat synthesis merges the broadcast copies      medium    The copies carry a keep attribute.              The floorplan check counts the copies in the
      into one register per bit driving twelve                                                                  synthesized netlist.
      lanes, above the fanout limit of 8.
R5    With the metric store in the north gap, its     medium    The metric store sits on the west core edge at  The floorplan check holds every macro's
      40 um halo does not fit for a smaller build,              mid-height, R0, with a 40 um halo.              position, orientation and halo to the plan.
      and it leaves two dead-end slivers.
A1    A ranging code spans two symbols with no phase  high      Ingest turns tone p of every symbol-1 tile      Bench run ``test=one_user``: a user with zero
      break, so symbol 1's tones carry an extra                 back by p times the step, with coefficients     offset and a step of pi/4 reports a timing
      2 pi Ncp/N step between subcarriers. Summing              from the configuration packet, so both          word near 0, bit-exact with the model. In
      both symbols' slopes biased the timing by                 symbols of a tile share one slope. The first    the model, 24 trial regions with the step
      half a cyclic prefix (64 samples at N = 1024).            fix, rotating only symbol 1's slope sum back,   find 89 of 96 users, as many as with no step.
      The model's trials showed more: the step also             was dropped after the model's trials.
      spreads symbol 1's energy within each tile, so
      cancel left 57% of a user's symbol-1 power
      behind, and none of 16 trial regions gave all
      four users.
A2    With an asynchronous reset assertion, the       medium    The reset is synchronized on assertion too.     Bench runs ``test=reset_mid`` and
      ready, valid and data outputs change at any               tone_ready and rpt_valid fall synchronously     ``test=reset_min``: ports low from the third
      time while the neighbours sample them, and a              one cycle before the internal reset asserts,    edge, no transfer during reset, a beat offered
      neighbour can take a false report.                        and the minimum reset length is 4 cycles.       in the first cycle after it.
A3    After a reset in mid-packet or mid-symbol,      medium    The first beat of every symbol and packet       Bench run ``test=framing``: reset inside a
      ingest took the rest of a packet as a new                 carries a start mark (tone_data[62]). After     packet and inside symbol 1, with the
      packet, or joined symbol 1 to the next                    reset, ingest drops beats until a start mark,   demapper carrying on.
      region's symbol 0.                                        and the framing rules settle every other
                                                                order.
B1    A packet whose twelfth beat lacks tone_last,    medium    Framing rule 6 now says that a marked beat      Bench run ``test=config_change`` sends this
      then a marked beat: framing rule 6 read as a              inside a packet leaves the configuration        packet, its region is dropped and the next
      tone_last on beat 12 made the packet valid,               invalid, and that only tone_last on the         region keeps the count.
      the packet section made it invalid.                       twelfth beat makes a packet valid.
B2    On release, tone_ready gated by the             medium    The specification now states that the ready     Bench runs ``test=reset_mid`` and
      synchronized reset alone could rise while                 and valid registers are also held by the        ``test=reset_min`` check both low until the
      ingest is still held in reset.                            internal reset, as the RTL builds them.         fifth edge after release.
B3    A transfer on the third edge after rst_n falls  low       Reworded: the last transfer can happen on that  Bench runs ``test=reset_mid`` and
      is legal, but the text said none happened from            edge, and none from the fourth edge on.         ``test=reset_min``.
      that edge.
B4    A registered tone_ready cannot refuse the       low       Framing rule 3 now says that the beat is        Bench run ``test=backpressure`` (slots fill).
      first beat of a region when no slot is free.              transferred and waits inside ingest, and that
                                                                no further beat is taken.
B5    A region whose symbol 1 never starts closes     low       The budget counts from the marked beat that     Bench run ``test=short_region``.
      only at the next marked beat, which can be a              closes such a region.
      frame later, so the budget from its last tone
      is missed.
B6    Bit 63 of unmarked beats inside a unit, and     low       One sentence added: the first beat sets the     Bench run ``test=framing`` sends unmarked
      unmarked beats outside any unit, were                     unit's kind, and unmarked beats outside a unit  beats of the other kind inside symbols and
      undefined.                                                are dropped.                                    packets, and junk between units.
B7    A code whose slope terms are all zero (V = 0)   low       Release 1.1 reports timing word 0 when V is     Bench run ``test=zero_slope`` reports a code
      reports a timing word of 18182, about -284                0 (interface specification, *Regions and        with V = 0 and expects 0. It fails on 1.0's
      samples, for a user with no measured slope.               reports*; plan, *Timing word*). rcd_cordic      rcd_cordic with 18182 against 0 (own test
                                                                tests x after vectoring for zero, and in 1.1    tests/b7). Sign-off's gatesim runs it on the
                                                                the test is a metal-only ECO on 1.0's spare     new RTL's netlist and on 1.1's final netlist.
                                                                gates (plan, *Spare cells*).                    The seed-0 case's user 1 (V = 0) runs on the
                                                                                                                RTL and on 1.1's final netlist (tests/mutants).
B8    R reaches -512 for tile sums of -8192 to        low       The bound is corrected to 524,288 and d_p to    Bench run ``test=edges`` drives both R to -512
      -8185, so an energy term can be 524,288, above            -2048 to +2048. The RTL and model already       on I and Q.
      the 522,242 that the plan stated.                         carry it.
B9    Framing rule 3 (fix of B4) said that no         low       Rule 3 and the flow-control section now say     Bench runs ``one_user``, ``no_user``,
      further beat is taken once a region start                 that one more beat is transferred behind the    ``config_change``, ``short_region``,
      waits for a slot, but ingest's two-beat input             waiting start, and that tone_ready falls after  ``edges``, ``code_edges`` and ``framing`` count
      queue takes one more.                                     the edge that fills the queue.                  the beats taken behind each region start that
                                                                                                                waits for a slot while ``rpt_ready`` is high
                                                                                                                and compare them with the model's count (one
                                                                                                                beat). A start that its case was built to keep
                                                                                                                waiting fails the run if it finds a free slot.
                                                                                                                An RTL copy with a three-beat input queue
                                                                                                                fails eight runs.
C1    The gate check in ``rcd_clock_gate`` fired in   low       The check skips an enable that is not known:    ``tests/gate_check/run.sh`` (``make ci``): a
      a four-state simulation at power-up, before               it fires only when the enable and the test      four-state run of the report queue from
      the first reset, because the enables are                  enable are both a known 0.                      power-up stays quiet, and the check without
      unknown and a gated clock that goes from 0 to                                                             its guard fires there.
      x counts as an edge.
C2    After the report queue empties, ``rpt_data``    low       None needed. The interface specification says   ``tests/formal/report_queue.sh``: SBY proves
      keeps the last report where 1.1 showed an                 that ``rpt_data`` has no meaning while          room, ``rpt_valid`` and ``rpt_data`` under
      older entry (found by SBY in 9 steps). The                ``rpt_valid`` is low, and its section *Flow     ``rpt_valid`` equal to 1.1's from any reset,
      value has no meaning there, but a port-level              control* now names the difference.              and its self-test finds the difference while
      comparison of 1.1 with 2.0 must mask it.                                                                  ``rpt_valid`` is low. Every bench run.
C3    The bank write queues' registers sat behind     medium    Each bank queue's word registers have their     The gate report of the clock tree stage and of
      ingest's framing gate, so that gate's tree                own gate at their bank, opened by a push into   the routed layout (``make gate-report``), and
      spanned all four banks. After the tree its                that queue, and the queue flags are on the      the clock report's register skew. A second
      registers ranged from 0.18 ns early to 0.43 ns            free clock. Gates whose registers come out      reading co-simulated the new ingest against
      late, and the register skew was 0.73 ns                   late now move their clock pin up the tree.      1.1's.
      against the plan's 0.40 ns.
D1    The tree stage balanced on placement            medium    The flow's estimates take wire R and C fitted   ``scripts/correlation.tcl`` on run 13 and on
      parasitics that put the register mean at                  to the kit's extraction of run 13's layout      run 14 (record of release 3.0, correlation
      2.65 ns, far from the routed layout, and the              (``flow/wire_rc.tcl``, by                       table): the tree stage's register mean within
      ECO stage trimmed the routed tree with 56                 ``scripts/wire_rc_fit.py``), every corner's C   0.1 ns of the final extraction; the record
      leaf buffers.                                             scaled as its extraction.                       counts what the ECO's balancer still did.
D2    2.0's worst setup path, the turn-back path      medium    The queue gates take their delay cells at the   The tree stage's log (cells per gate, slack
      into a bank queue, was held by two delay                  tree stage, sized by the slack into and out     into and out of the registers) and sign-off's
      buffers that the ECO stage added.                         of their registers; the ECO stage adds none.    ``slack`` on run 14.
D3    The stricter antenna deck marked                low       Every signal net into an SRAM input gets an     The stricter deck on run 14's final GDS (record
      ``u_bank_2.port_b_data[12]`` into bank 2's                sg13g2_antennanp by its pin before global       of release 3.0).
      ``B_DIN[12]`` at 212.7 against 200.                       routing.
D4    Ten transparent clock gates and mutant 15 are   low       None in the design: they stay listed. Release   ``make mutant-tests`` (every gate held open,
      caught only by the project's own tests.                   3.0 adds no gate.                               mutant 15) in run 14's ``make signoff``.
D5    The clock report, the gate report and the       medium    ``read_routed_parasitics`` (``flow/spef.tcl``)  Run 13's layout measured again: register mean
      clock estimates probe extracted within the                extracts, writes the SPEF and reads each        2.510 ns at slow (not 1.95), skew 0.270 and
      session into a corner that neither timing                 corner's scaled copy, as the final stage and    0.124 ns; run 14's clock report.
      corner uses, so they timed ideal wires: 2.0's             sign-off do.
      insertion figures were 0.6 ns low.
====  ==============================================  ========  ==============================================  ==============================================

Findings D1 to D5 in release 3.0's sign-off run
-----------------------------------------------

Run 22 (layout of 5421a3d, record ``runs/run20_release_3_0.rst``) is the run
that signs release 3.0 off. What it shows for each finding:

* D1: ``scripts/correlation.tcl`` on run 22's databases puts the tree
  stage's register mean at 2.427 ns at slow against 2.437 ns extracted
  before the ECO and 2.438 ns after it (within 0.011 ns). The ECO's balancer
  still trimmed the routed tree: 33 leaf buffers for early registers, 2
  clock buffers up for slew and 9 late leaves up, from 0.481 to 0.283 ns of
  register skew at slow.
* D2: sign-off's ``slack`` passed at +0.097 ns; the worst setup path is the
  ``rpt_ready`` port into the report queue, and the ECO stage adds no delay
  buffer for the queue gates (the tree stage's scheduled gates do it).
* D3: the stricter deck on run 22's final GDS marks one SRAM input, tone
  bank 1's ``B_ADDR[2]``, at 201.9 against 200, and one logic gate at 201.8.
  That input is driven by an SRAM input buffer that the flow adds after the
  diodes, and the 54 nets of those buffers carry no diode. The finding is
  therefore fixed for the inputs that the placement's nets reach, not for
  these 54; it is listed in the README's open list.
* D4: our mutant tests in run 22's ``make signoff`` killed mutant 15 and
  caught the 24 held-open gates; no gate was added.
* D5: run 22's clock report and gate report read the extraction per corner
  (skew 0.283 ns at slow, 0.124 ns at fast).

Findings D1 to D5 in release 3.1's sign-off run
-----------------------------------------------

Run 26 (layout of 59597df, flow of 6a593d8; record
``runs/run23_insertion.rst``) signs release 3.1 off. Its layout is the one
that run 25 built from the same flow, and the figures below were read on
run 25's databases unless they name run 26.

* D1: ``scripts/correlation.tcl`` puts the tree stage's register mean at
  2.427 ns at slow against 2.448 ns extracted after the ECO (within
  0.021 ns). The ECO's balancer trimmed the routed spread from 0.442 to
  0.287 ns with 25 leaf buffers for early registers, 2 clock buffers up for
  slew and 7 late leaves up.
* D2: the queue gates still take their delay cells at the tree stage, now
  also bounded by the insertion target: 11 cells (3.0: 20), the scheduled
  registers 0.177 to 0.303 ns after the register mean at slow. Sign-off's
  ``slack`` passed at +0.111 ns in run 26, and the worst setup path is the
  turn-back path into a bank queue that D2 names; the ECO stage adds no
  delay buffer for the queue gates.
* D3: the stricter deck on run 25's final GDS marks nothing (on run 22's,
  one SRAM input and one logic gate). The 54 nets of the SRAM input
  buffers still carry no diode; the finding stays fixed only for the inputs
  that the placement's nets reach, as the README's open list says.
* D4: our mutant tests in run 26's ``make signoff`` killed mutant 15 and
  caught the 24 held-open gates; no gate was added.
* D5: run 26's clock report reads the extraction per corner and now takes
  the insertion delay over every register (2.331 to 2.751 ns at slow); on
  release 3.0's layout the same report fails at 3.038 ns (run 23).
