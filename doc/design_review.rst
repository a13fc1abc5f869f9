Pokeweed-RCD design review
==========================

The plan was read by reviewers who had no part in it, against the
requirements, the kit's SRAM datasheets, Liberty and LEF, and the sign-off
tool's manual. A second reading of the plan against the requirements raised
three more cases (A1 to A3). Each case that held is fixed in the
specification, and each has a test or run that covers it.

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
====  ==============================================  ========  ==============================================  ==============================================
