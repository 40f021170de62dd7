PUCCH detector verification
===========================

Reference model
---------------

The Python package ``model`` is the bit-exact reference of the correlation
engines, the accumulator banks and the detector. It uses numpy and the
standard library only. The top-level testbench, the unit testbenches and the
statistics all take their expected values from it.

==========================  ==================================================
Module                      Contents
==========================  ==================================================
``model.fixed``             fixed-point engine and detector, floating-point
                            reference of the same processing
``model.page``              page and resource words, update list, noise masks,
                            commit validation
``model.sequences``         base sequences and covers of the two banks
``model.threshold``         Gamma(L, 1) tail and the β solver
``model.channel``           fading, noise and the format 1 transmitter
``model.frames``            link files, register settings, frame timing
``model.case``              case generator
``model.check``             checker of an observed run
``model.observed``          observed file of a faultless run, for self-tests
``model.dump_engine``       engine streams for the engine unit testbench
``model.stats``             detection statistics
``model.short_stats``       short-format statistics, run by ``model.stats``
==========================  ==================================================

The engine model holds the accumulator words and both partial halves as
state, so that stale contents between slots are modelled exactly. It raises an
exception if an accumulator word leaves 18 bits or a noise sum leaves 48 bits,
which the specification rules out. The order of additions is irrelevant for
integers, so the model follows the RTL only at the rounding and saturation
points: the sequence multiply, the √3 products, the tap, the cover product,
the fold shift and the saturation after every fold.

Base sequences and covers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds 32 base sequences of 12 unit-modulus values. They are
16-PSK phase sets drawn from a seeded generator (seed ``0x5EC0`` for bank 0,
``0x5EC1`` for bank 1), and each of the 32 is picked from 600 candidates as
the one with the lowest worst-case cross-correlation against those already
chosen, over all cyclic shifts. The largest cross-correlation is 0.61 of the
autocorrelation peak. Values are quantized to Q1.15 with full scale 32,767.

The cover entry at 64 N + 8 i + m holds e^{j2π i m/N}/√N in Q1.15 for N of 1
to 7, i below N and m below N. Other entries are zero, except that a case with
short-format users holds the β words of the short format for the page's
false-alarm rate in entries 0 to 31, at 8 (links − 1) + 4 (L − 1) + c. The β
words of a bank that the host does not write are 0x00FFFFFF, the value that
the sweep after a reset leaves there.

Detector details fixed by the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification leaves the following open. The model does as stated, and
the RTL must match.

* A link counts as fresh only when Q_k ≥ max(Q_min, 1), which avoids a
  division by zero when Q_min is zero.
* The held weights of a link are the (M_a, X_a) pairs of its last fresh slot
  in which it was valid. An invalid link neither uses nor updates them. A
  rejoin event clears them.
* For a DTX user, bit 0 of record byte 1 names the resource whose SINR is
  reported (the HARQ-ACK resource on a tie), and SR, b0 and b1 are zero.
* An undecided record carries the HARQ-ACK bit count, SINR code −128, and
  zero in every other field except the user, the slot and, for a
  short-format user, byte 6 bit 0. The record of a short-format user whose
  resources form more than one run also carries the links of the slot in
  byte 3.

The engine streams address each resource by its index in the page as the
host wrote it. The address the sequencer uses after its sort is internal and
changes no result.

Test cases
----------

A case is a JSON file in ``tests/cases/``. The generator turns it into the
inputs of one top-level run and the expected results:

.. code-block:: sh

   python3 -m model.case tests/cases/smoke.json build/cases/smoke
   python3 -m model.check build/cases/smoke build/tb/smoke/observed.txt

A case covers a run of slots. Before its first slot the links send
``lead_slots`` slots with no page, which give the links time to join the
active set. After its last slot they send ``trail_slots`` more, so that the
results of the last slot leave before the links stop.

Case file
~~~~~~~~~

Every field is optional.

=====================  ==============  ===========================================
Field                  Default         Meaning
=====================  ==============  ===========================================
``name``               file name       case name
``ci``                 true            false leaves a ``top_*`` case out of
                                       the default top-level run
``n_rb``               2               RBs per symbol
``slots``              4               slots with pages
``first_slot``         100             first slot with a page (wraps at 65,536)
``lead_slots``         3               slots sent before it, without pages
``trail_slots``        3               slots sent after the last one
``seed``               1               seed of every random choice
``symbol_period_ns``   derived         symbol period of the links
``noise_dbfs``         −35             noise power per element, dBFS, one value
                                       or 16 (one per antenna)
``noise_steps``        none            list of ``{slot, symbol, delta_db,
                                       antennas}``, a change of the noise power
                                       from that symbol on
``snr_db``             10              signal to noise per element and antenna,
                                       or ``[low, high]`` drawn per user
``channel``                            ``taps`` (4), ``tap_spacing_ns`` (300),
                                       ``doppler_hz`` (50), ``timing_ns`` (0,
                                       the largest timing offset of a user)
``page``                               ``guard`` (1), ``q_min`` (216, which
                                       cases with few RBs must lower),
                                       ``bank`` (0, 1, ``"alternate"`` or a
                                       list used in turn, one per page),
                                       ``false_alarm`` (0.01), ``ncs``
                                       (``"random"`` or 14 values),
                                       ``group_hopping`` (true)
``users``                              ``pattern`` (``light``, ``full`` or
                                       ``worst``), ``count`` (8, light only),
                                       ``hopping`` (false), ``sr`` (0.5, the
                                       share of light users with an SR
                                       resource), ``shifts`` (order of m0),
                                       ``lengths`` (lengths of the light
                                       resources in turn), ``first_user``
                                       (0, the number of the first light
                                       user);
                                       a list of these is used in turn, one
                                       per page
``resources``          none            explicit resources instead of a
                                       pattern, used in every slot
``short_users``        none            short-format users after the format 1
                                       users, a group or a list of groups
                                       (`Short-format users`_); a list of such
                                       lists is used in turn, one per page
``beta_banks``         [0, 1]          banks whose β words the configuration
                                       writes; a list of such lists is used in
                                       turn, the first at the start and the
                                       next after each ``dp_clk`` reset, the
                                       last one repeated
``traffic``                            ``ack_dtx`` (0.1) and ``sr_positive``
                                       (0.3) probabilities per user and slot,
                                       ``short_sweep`` (false), below
``transmissions``      none            list of ``{slot, user, send, bits}``
                                       with ``send`` of ``harq``, ``sr`` or
                                       ``none``, which overrides the draw
``skew_ns``, ``ppm``   zeros           per link start offset and clock offset
``links``              none            per link ``{start_ns, ppm}`` instead
``start_ns``           2,000           start of link 0 after ``GO``
``faults``             none            list of faults, below
``resets``             none            list of ``{after_slot, mask,
                                       commit, probe, delay_ns}``, ``probe``
                                       the address read after the reset,
                                       ``delay_ns`` the wait after
                                       ``WAITSLOT`` before it
``slot_jumps``         none            slots that the links skip, so that the
                                       slot before is followed by the one
                                       after
``capture``            none            a capture of two antennas, its
                                       settings and steps (``model/capture.py``)
``bank_writes``        none            list of ``{slot, bank, beta,
                                       entries}``, a sequence word or β words
                                       written right after the commit of the
                                       page for that slot
``unpaged_slots``      none            case slots that get no page
``early_pages``        none            slots whose page is written ahead
                                       (`Host script`_)
``latency_limit_ns``   none            limit for every ``LAT`` line
``rejoin_slots``       10              slots in which a lost link must rejoin
``link_enable``        15              ``LINK_ENABLE``
``enable_writes``      none            list of ``{after_slot, value,
                                       delay_ns}``, a write of
                                       ``LINK_ENABLE`` after ``WAITSLOT`` of
                                       that slot and ``delay_ns`` later
``loss_count``         4               ``LOSS_COUNT``
``registers``          derived         ``{name: value}`` in place of the
                                       derived ``SYMBOL_PERIOD``,
                                       ``WATCH_WINDOW``, ``STALL_LIMIT``,
                                       ``FRAME_TIMEOUT`` or ``WAIT_LIMIT``
=====================  ==============  ===========================================

An explicit resource is ``{rb0, rb1, hopping, l0, length, m0, cover, user,
type, bits}`` with ``type`` of ``harq`` or ``sr``. The patterns are:

* ``light``: ``count`` users, each with a HARQ-ACK resource of one or two bits
  and some with an SR resource, lengths of 4 to 14, spread over the RBs and
  over the shifts in ``shifts`` before the covers;
* ``full``: 256 users with a HARQ-ACK and an SR resource each, 512 resources
  of 14 symbols, spread over the RBs and over the covers before the shifts;
* ``worst``: 512 resources in RBs 0 to 5 that all end at symbol 13, with
  lengths of 4 to 14 (85 or 86 per RB).

Hopping resources split at symbol 7, so every RB has one hop index per symbol.
Every page is checked against the commit rules before it is written, and the
generator stops with an error if one would be rejected.

A fault is ``{type, link, slot, symbol}`` and applies to that frame:

=============  ==============================================================
Type           Effect
=============  ==============================================================
``crc``        CRC corrupted (``count`` frames in a row, default 1)
``drop``       frame not sent
``cut``        frame stopped in the middle, clock stopped to the next frame
``stopclock``  forwarded clock stopped for ``duration_ns`` from the start of
               the frame (plus ``offset_ns``); frames that would overlap the
               stop are not sent
=============  ==============================================================

A reset names the slot after whose ``WAITSLOT`` the host writes
``DOMAIN_RESET``. After a reset of ``eth_clk`` the host resynchronizes. With
``commit`` set, an ``eth_clk`` reset follows at once the commit of the page
written there, which is the page of the next slot. The host then commits that
page again and expects RESET, resynchronizes, and commits it once more, which
must return status 0. That slot must be reported even though it is near the
reset.

A ``dp_clk`` reset must be the only bit of its mask. The host then writes
``CONTROL`` to 0 and repeats the whole configuration. The slot after the
reset must be left unpaged, because the links have to rejoin before the next
page can be committed in time, so a case leaves out about 12 slots there. The
model clears its held noise state at the reset and takes the banks as the
configuration after it writes them (``beta_banks``). With ``delay_ns`` the
host waits that long after ``WAITSLOT`` before the reset, so that it falls
in mid-slot. The
slot before the reset and every slot from the reset up to the one before the
next page may be reported or not, because the sequencer sends the header of
an unpaged slot once processing is enabled again; when such a slot is
reported it must carry the no-page flag and no records.

A write of ``LINK_ENABLE`` takes effect at the next slot, because the slot in
progress ends with the old value. A slot that starts with no link allowed
runs without a link. It is reported with no valid or used link and flag bits
1 and 2, and its page, which the host still writes and commits, is dropped
with an event (code 1, its page id). A link allowed again during slot n
rejoins at slot n + 1, where it must be valid, and gives one rejoin event in
that slot. A link that a write leaves out is invalid until it rejoins.

The status of a bank write follows from the pages. It is REFUSED when the
page just committed or the sequencing page names the bank, and OK when
neither they nor the page two slots back do. A bank named only by the page
two slots back stops the generator, because the detector may or may not have
released it. The word written is a sequence value turned by 90°, taken from
the sequence that the next page of that bank uses in symbol 0, so an
accepted write changes the results. The model uses it from the next slot on.
A write with ``beta`` instead writes the short-format β words for that
false-alarm rate into the cover entries ``entries`` (default 0 to 31) of the
bank, as one burst when it is accepted and as single writes that each expect
REFUSED when it is refused. The model uses them from the next slot on as well,
so the first page that names the bank after the write is the first to see
them.

Short-format users
~~~~~~~~~~~~~~~~~~

A group of ``short_users`` is ``{count, configs, length, hopping, rbs,
symbols}``. It adds ``count`` users (4), whose configurations (``sr``,
``1``, ``1+sr``, ``2`` or ``2+sr``, default ``1``) and lengths (1 or 2, default
1) are taken in turn from ``configs`` and ``length``. The two-symbol users hop
when ``hopping`` is set. ``rbs`` and ``symbols`` limit the RBs and the start
symbols, and all are allowed by default. The users are numbered after the
format 1 users, and their draws come from a random stream of their own, so a
case's other draws are the same with and without them.

Each user is written as one run of resources, one per hypothesis, with the
same RBs, start symbol and length. The generator places the users one after
another where every hypothesis keeps more than the guard from the taps of
every other user at each of its symbols and where each RB keeps one hop
index. It tries the RBs, start symbols, second RBs and user shifts in turn
from a random starting point, and stops with an error when a user finds no
room.

The initial shift of each hypothesis comes from the host's shift table: the
user's own shift plus the offset below, modulo 12. The hypotheses are
written in the order of the table, first without SR, then with SR.

=============  ============================  ==================
Configuration  Without SR, b1 b0 = 00 to 11  With SR
=============  ============================  ==================
``sr``                                       0
``1``          0, 6
``1+sr``       0, 6                          3, 9
``2``          0, 3, 9, 6
``2+sr``       0, 3, 9, 6                    1, 4, 10, 7
=============  ============================  ==================

An explicit short-format user in ``resources`` is ``{format: "short", user,
rb0, rb1, hopping, l0, length, m0, bits, sr}``, with ``bits`` (1) and ``sr``
(false) for its configuration and ``m0`` for its own shift. It stands for the
whole run. In the random traffic a user with HARQ-ACK bits sends with
probability 1 − ``ack_dtx``, with a positive SR with probability
``sr_positive`` when it has an SR occasion, and an SR-alone user sends when
its SR is positive. With ``short_sweep`` each user instead sends in slot n
the hypothesis (n + user) mod (H + 1) in table order, and nothing when that
is H, so H + 1 slots give every hypothesis and DTX. A transmission with
``send`` of ``harq`` or ``sr`` picks the hypothesis with its ``bits`` and that
SR.

The configuration writes the β words of the banks in ``beta_banks`` and
leaves entries 0 to 31 of the other bank untouched. It then reads back
cover entry 0 of that bank and expects 0x00FFFFFF.

Symbol period
~~~~~~~~~~~~~

Unless the case gives it, the symbol period is the largest of 6 µs, 1.5 frame
lengths and 1.3 times the engine cycles of the busiest symbol plus 1.5 µs,
rounded up to 40 ns so that it is a whole number of ``dp_clk`` cycles. A page
of more than 64 resources raises it to 15 µs, which leaves the commit its
10,000 cycles within the 13 symbols between ``WAITSLOT n`` and the start of
symbol 13. The engine cycles of a symbol are 40 plus, for every RB, the larger
of 48 and the number of updates plus two per fold.

The watchdog registers are scaled to the period:

=====================  =====================================================
Register               Value
=====================  =====================================================
``SYMBOL_PERIOD``      period in ``dp_clk`` cycles (75 per µs)
``WATCH_WINDOW``       smaller of 75 and an eighth of the period
``STALL_LIMIT``        smaller of 150 and a quarter of the period
``FRAME_TIMEOUT``      frame length in cycles plus 100, at most 1,950
``WAIT_LIMIT``         1.05 periods
=====================  =====================================================

Generated files
---------------

The output directory holds ``host.txt``, ``link0.txt`` to ``link3.txt`` and
``expected.json``.

Host script
~~~~~~~~~~~

``host.txt`` is the script of the host agent, one command per line. A ``#``
starts a comment. Numbers are hexadecimal except where the table says
decimal.

===============================  =============================================
Command                          Action
===============================  =============================================
``W addr value [status]``        register write, expected status (decimal,
                                 default 0)
``R addr value [status]``        register read; ``*`` in place of the value
                                 accepts any value, and ``v/m`` accepts a value
                                 whose bits under the mask ``m`` equal ``v``,
                                 ``a|b`` either of two such values
``B addr count v1 v2 ...``       burst write of ``count`` (decimal, at most
                                 256) words, expected status 0
``C page_id status``             write of the page id to ``COMMIT``, expected
                                 status (decimal)
``GO``                           releases the frame traffic of the links
``WAITSLOT slot``                polls ``SLOT_STATUS`` until (SLOT_STATUS[15:0]
                                 − slot) mod 65,536 < 32,768 (slot decimal)
``WAITNS ns``                    idle time (decimal)
``RB addr n [status [v...]]``    burst read of ``n`` (decimal, at most 256)
                                 words, the values checked when given
``POLL addr mask value us``      reads until the value read, masked, equals
                                 ``value``, for at most ``us`` (decimal)
``RESYNC``                       resynchronize request
``DOMAIN_RESET mask [addr]``     write of ``DOMAIN_RESET``, then a read of
                                 ``addr`` (default ``ID``)
``FLASHBUSY us``                 waits until the flash model has begun an
                                 erase or a program, for at most ``us``
``FLASHWRITTEN us``              waits until the flash model has ended the
                                 erase or program that runs or begins next,
                                 for at most ``us``
``REGAIN every limit``           reads ``ID`` every ``every`` µs until it is
                                 answered, at most ``limit`` µs after the
                                 request before it was sent (both decimal)
``POWEROFF``                     cuts the power of the flash and ends the run
===============================  =============================================

The script writes the control registers, reads back ``ID`` and ``N_RB``,
writes both sequence and cover banks, and enables processing. It then writes
and commits the page of the first case slot, gives ``GO``, and waits until the
links have sent the lead slots. For each later page it waits for the slot
before it (``WAITSLOT n − 1``), so the page of slot n is written during slot
n − 1. A page named in ``early_pages`` is written into the shadow page right
after the commit of the page before it, and only its commit waits for
``WAITSLOT n − 1``. A page of a few hundred resources takes longer to write
than a slot of short symbols and would otherwise be late. The testbench waits
for every enabled link to lock before it acts on ``GO``.

Link files
~~~~~~~~~~

``link<k>.txt`` holds the frames of link k in the order they are sent:

.. code-block:: text

   LINK <k> start_ns <t0> period_ns <p> ppm <x>
   STOPCLOCK <ns> <duration_ns>
   FRAME <slot> <symbol> <n_rb> <flags>
   IIIIQQQQ
   ...

Frame i of the file (counted from zero) starts at t0 + i p / (1 + x 10⁻⁶) ns
after ``GO``, so a positive ``ppm`` is a fast link clock. Each ``FRAME`` line
is followed by 48 n_rb element lines of eight hexadecimal digits, I in the
upper half, in payload order (element e = 4 × subcarrier + antenna). The flags
are hexadecimal:

=====  =================================================================
Bit    Meaning
=====  =================================================================
0      corrupt the CRC
1      do not send the frame (the link stays silent for its duration)
2      stop in the middle of the frame and stop the forwarded clock until
       the next frame
=====  =================================================================

``STOPCLOCK`` lines come before the first frame. Each stops the forwarded
clock at ``ns`` after t0 for ``duration_ns``. The frames that would overlap
the stop carry flag 1.

Expected results
~~~~~~~~~~~~~~~~

``expected.json`` holds the case name, ``n_rb``, the period, the register
settings, the contents of both banks, and one entry per slot sent:

==============  ===========================================================
Key             Contents
==============  ===========================================================
``slot``        slot number
``kind``        ``lead``, ``case`` or ``trail``
``paged``       whether the slot has a page
``rules``       one letter per link 0 to 3: ``V`` must be valid, ``I`` must
                be invalid, ``E`` either
``header``      the 25 page header words
``resources``   the resource words, two per resource
``nominal``     valid mask, used links, flags and records when every ``E``
                link is valid
``sent``        what each user sent, for information
``absent``      the slot must not be reported
``optional``    the slot is checked only when present
``required``    the slot must be present even near an ``eth_clk`` reset
``overflow``    true when a symbol of the slot is overwritten in an alignment
                buffer, ``"either"`` when it may be (absent: false)
``no_link``     the slot runs without an active link after a write of
                ``LINK_ENABLE``
==============  ===========================================================

The file also lists the ``eth_clk`` and ``dp_clk`` resets by slot and the
bank writes with their words, values and expected status, the pages that
must be dropped with an event (``drop_events``) and the rejoin events that
the writes of ``LINK_ENABLE`` give (``rejoin_events``). When the banks
after a ``dp_clk`` reset differ from those at the start, ``reset_banks`` holds
them, one pair per reset.

The records are not stored for the checker. It recomputes them from the link
files, so the RTL and the model see the same quantized elements.

Validity rules
~~~~~~~~~~~~~~

A link must be invalid in every slot in which one of its frames carries a
fault flag. A link whose fault can lose it (a frame not sent or cut off, a
clock stop, ``LOSS_COUNT`` bad frames in a row, or a reset of its clock
domain) may be invalid in the ``rejoin_slots`` slots after the fault, but once
it is valid again in that run it must stay valid. The CI cases run
symbols of a few microseconds, so the ten slots of the specification (5 ms)
span far more of their slots than the link needs to train again (about
1.1 ms), and the cases with a lost link allow 14 of their slots. Lead slots follow the same
rule, so every link must be in the active set by the first case slot. All
other links must be valid.

Engine streams
~~~~~~~~~~~~~~

``python3 -m model.dump_engine <case_dir>`` writes ``engine/engine<k>.txt``
for link k, with every paged slot of the case in order. The elements are those
of the link file, as if every frame had arrived. Each line starts with a tag.
Fields are decimal except the hexadecimal words.

===============================================================  ======================================
Line                                                             Contents
===============================================================  ======================================
``SLOT slot bank count``                                         start of a slot, its bank and
                                                                 resource count
``SYMBOL s``                                                     start of symbol s
``E rb a k element sequence mask``                               element command in issue order:
                                                                 element word and sequence value (I
                                                                 in [31:16]), noise mask (3 digits,
                                                                 bit t for tap t)
``T rb a t I Q``                                                 the 48 taps of the RB, 18-bit two's
                                                                 complement (5 digits each)
``U rb address tap cover is_data first last fold_first short``   update command of the RB in issue
                                                                 order, cover value as an element word,
                                                                 short 1 for a short-format update
``A address is_data word``                                       after the symbol, the half of the
                                                                 word the update wrote: antenna a at
                                                                 bits 36a + 35 to 36a, I above Q, 18
                                                                 bits each
``P address word``                                               partial word at slot end, 288 bits as
                                                                 the detector reads it
``N a sum``                                                      noise sum of antenna a at slot end
                                                                 (12 digits)
``Q count``                                                      noise count at slot end (4 digits)
===============================================================  ======================================

Within a symbol the lines of RB 0 come first (48 ``E``, 48 ``T``, its ``U``),
then those of RB 1, and the ``A`` lines follow the last RB. The half an
update did not write holds whatever the bank held before, so ``A`` lines give
only the written half, and a testbench that fills the bank with garbage first
must still match every line.

Checking a run
--------------

``python3 -m model.check <case_dir> <observed.txt>`` compares an observed run
with the model. The testbench writes ``observed.txt``:

===================================================  ===========================================
Line                                                 Contents
===================================================  ===========================================
``SLOT slot valid used flags count``                 one per slot, merged from its result frames:
                                                     slot and count decimal, masks and byte 7
                                                     flags hexadecimal
``REC record``                                       each record of the slot above, in order,
                                                     16 hexadecimal digits (byte 0 first)
``EVENT event``                                      each event, 16 hexadecimal digits
``RESP seq status [value ...]``                      the final response to each request of the
                                                     script (``W``, ``R``, ``B``, ``C``,
                                                     ``RESYNC``, ``DOMAIN_RESET``), in script
                                                     order, seq and status decimal, read values
                                                     hexadecimal; ``WAITSLOT`` polls are not
                                                     listed
``LAT slot ns``                                      latency of the slot (decimal)
``END``                                              last line of a complete run
===================================================  ===========================================

The checker runs the fixed-point engines on the elements of the link files
and the detector with the valid mask that was observed, slot by slot, so that
the held noise state follows the run. For each case slot it checks:

* the slot is present, unless it is optional or fell in an ``eth_clk``
  reset (the slot before the reset to two after it), and absent when the
  expected results say so;
* the valid mask obeys the validity rules;
* a paged slot has the model's used links, held flag (bit 3), record count
  and records, bit for bit;
* a slot without a page has the no-page flag (bit 1) and no records;
* a slot marked ``no_link`` has no valid or used link and the no-link flag
  (bit 2);
* the overflow flag (bit 4) is set exactly when the slot's ``overflow`` entry
  asks for it. A slot that shows the flag where the entry allows it must
  carry byte 6 bit 1 in every record, and its records are compared without
  bytes 1 and 2, because the elements of the overwritten symbol are not
  known;
* a paged slot with no valid link may instead be reported with no records and
  the no-page flag, as a dropped page, which then needs its drop event. A
  slot in which a link rejoined must not be reported so, because the
  rejoin starts it with its page.

Bit 0 of the flags (last frame) is not compared. Lead and trail slots are
checked only when present. Four more checks cover the whole run: the stream
(every line parsed, ``END`` present, slots outside the case without records),
the events (loss and rejoin only before the first case slot or on links
with a fault, exactly one event for each page dropped and for each rejoin
that a write of ``LINK_ENABLE`` gives, results discarded only with an
``eth_clk`` reset, nothing else), the responses (status and read values as
the script expects) and, when the case sets a limit, the latency.

A rejoin event clears the held weights of its link from the slot it names.
A ``dp_clk`` reset clears the held weights of every link and restores the
banks. An accepted bank write changes the model's bank from the slot after
its commit.
The last line is ``N passed, M failed`` and the exit status is non-zero when
any check failed or the checker could not run. Up to eight mismatches per
check are printed, each record decoded field by field.

``python3 -m model.observed <case_dir> <out>`` writes the observed file of a
faultless run from the nominal results, which the checker must accept.

Model tests
-----------

``python3 -m pytest tests/model`` runs the tests of the model in about 40 s.
They cover the IDFT against ``numpy.fft``, the fixed-point chain against the
floating-point reference, the vectorized engine against a scalar reading of
the specification written element by element, the tap rule with resources at shifts m and 12 − m,
stale accumulator contents, the one-bit decision on both axes, the choice
between a HARQ-ACK and an SR resource that are both present, the weights and
held estimates, the SINR code, the threshold solver against a Monte Carlo of
Gamma(L, 1), the false-alarm rate with one antenna 20 dB noisier, and a small
case through the generator and the checker. The main properties are also
run on a broken input to show that the assertion can fail: the tap taken with
the wrong sign, the first flags ignored, per-link instead of per-antenna
noise, a corrupted record, a missing slot, a forbidden valid mask, an
unexpected event and a wrong response status. The writes of ``LINK_ENABLE``
are run the same way: a slot without a link that shows a link or lacks byte 7
bit 2, a missing or repeated drop or rejoin event, a page dropped in a slot
in which a link rejoined and a masked read that does not match.

Error bounds
~~~~~~~~~~~~

The floating-point reference takes the same integer elements, sequences and
covers, and computes every later step exactly. The bounds below hold for every
real component, in units of the component's least significant bit.

=========================  ==========  ============================================
Value                      Bound       Origin
=========================  ==========  ============================================
z                          0.5         one rounding
Stage 1, t1 = 0            3           2 (a0 + a1 + a2), each off by 0.5
P = √3 d                   2.68        0.5 rounding, 0.45 from the error δ =
                                       4.86 × 10⁻⁶ of 113,512/2¹⁶ times \|d\| ≤
                                       92,682, √3 times the error 1 of d
Stage 1, t1 = 1, 2         4.68        2 a0 − s off by 2, plus P
X2                         18.7        four stage-1 values
Y                          1.67        18.7/16 plus 0.5 rounding
=========================  ==========  ============================================

The complex tap error is at most ε = 1.67 √2 = 2.36. A cover product adds ε
\|w\|/2¹⁶ ≤ ε/(2√N) and a rounding of √2/2, so a word summed over N positions is
off by at most Δ(N) = 1.18 √N + 0.71 N (8.1 for N = 7). For float words h and
d of a hop, the fold then gives

   \|ΔE\| ≤ (2 \|h\| Δ_h + Δ_h² + 2 \|d\| Δ_d + Δ_d²)/64 + 0.5

   \|ΔC_I\|, \|ΔC_Q\| ≤ (\|h\| Δ_d + \|d\| Δ_h + Δ_h Δ_d)/64 + 0.5

summed over the hops of the resource. A noise sum is off by at most
Σ (2 \|Y\| ε + ε²) over its taps. In the statistic the weight M_a 2^−X is below
256 Q/S'_a by less than 2^−X, and S'_a differs from the float sum by ΔS, so

   \|Λ 2^−X − Λ_f\| ≤ Σ_a [ΔE_a M_a 2^−X + E_f,a (2^−X + 256 Q ΔS_a / (S'_a S'_f,a))]

The test computes these bounds from the float values of each resource and
antenna, requires the fixed-point results inside them, and requires the bound
on Λ to stay below a quarter of Λ plus 2. The bounds are worst-case sums. The
observed errors reach about a quarter of them (0.84 against 1.67 for a tap).

The IDFT alone, on integer inputs below 2¹⁶, is compared with
``numpy.fft.ifft`` scaled by 12/8. There the only errors are P (0.5 + 2¹⁷ δ =
1.14) and the final rounding, so the bound is 4 × 1.14/16 + 0.5 = 0.78.

With elements at full scale aligned with the sequence, the largest accumulator
component reached is 65,020 for N = 7, inside the 18-bit range as the
specification states.

Protocol models
---------------

``make model`` runs ``murphi/run.py``. Rumur translates each Murphi model into
C, which is compiled with ``cc -O2 -mcx16`` and run on one thread with
deadlock detection set to ``stuck``. On one thread the search is breadth
first, so the first trace of each error is its shortest and every run gives
the same traces. The verifier goes on past errors until the whole state
space is explored, and the run lists every error with its shortest trace in
rules fired. A model passes when its run ends with "No error found" within
300 s. A run that stops on the limit of 1,000,000 errors fails.

Each line of ``murphi/faults.txt`` replaces one text, which must occur
exactly once in the model, and names the error that the changed model must
report. When the unchanged model has errors of its own, the named error
must come by a shorter trace than the unchanged model's shortest trace of
that error, so that a finding already in the model cannot count as a found
fault. When the unchanged model passes, the changed model's run stops at its
first error.
The last line is ``N passed, M failed``. The models are not part of CI.

=====================  =====================================================
Model                  Contents
=====================  =====================================================
``host_protocol.m``    commits of two pages, sequence numbers modulo 4,
                       lossy in-order channels of depth 2 each way, one-entry
                       command and response FIFOs across to ``dp_clk``, up to
                       two ``eth_clk`` resets
``page_pipeline.m``    three page buffers, a shadow, two banks, slots 0 to 4,
                       two symbols per slot, a sort of two steps and one jump
                       of the slot number
``boot_record.m``      boot record, start log, upgrade region, boot decision,
                       alive mark, host commands, port reset and power loss
                       of the flash port and boot logic document
=====================  =====================================================

Boot record model
~~~~~~~~~~~~~~~~~

The model holds the record (no upgrade, installed, confirmed or invalid), a
start log of three slots, so that the log fills and is erased, and the
upgrade region, which is erased, damaged or good. A good image either
reaches the host at every load or hangs at every load. The golden region has
no contents in the model. Every program and erase passes through one
procedure, which fails when it is given the golden region.

The device is powered up into the golden image, which takes the boot
decision of the flash port and boot logic document, the row for a damaged
log included, and either stays or starts the upgrade by the start mark, the
read-back and the pulse. An upgrade that fails its check is replaced by the
golden image, which decides again as a new configuration. The upgrade sends
the alive mark once the host has reached it, and the flash writes it in a
step of its own, so a port reset between the two loses it. The host can act
in either image once it has reached it:

* OPEN UPDATE, which erases the record, then the log, and opens the update.
* ERASE SECTOR and PROGRAM PAGE at an address in any region. A region write
  leaves the upgrade region erased, damaged, good or good but hanging.
* MARK INSTALLED and CONFIRM, the latter only in the upgrade with the alive
  mark of the last start written and sent by that upgrade since its
  configuration.
* RECONFIGURE. From the upgrade it loads the golden image. In the golden
  image with a valid record it is refused on a damaged log and on a full
  log whose last start has no alive mark. Otherwise, with a valid record it
  writes a start mark in slot n, after erasing the log when it is full, and
  with no valid record it pulses at once.

A good region can decay to damaged at any time. A port reset can come at any
step. It ends a decision or a start by RECONFIGURE and leaves the golden
image in control, stops OPEN UPDATE, closes the update and lets the upgrade
check its alive mark again. A write that the flash has begun is finished,
which the model covers by the write's own step before the reset. Power can be
lost at every step, and the next step is then a power-up. A write cut by the
power loss leaves the following.

==============================  ===============================================
Write cut                       Contents afterwards
==============================  ===============================================
start or alive mark             written or not
record by MARK INSTALLED        unchanged, installed or invalid
record by CONFIRM               installed (0x7F, 0x5F or 0x3F) or confirmed
boot record sector erase        unchanged, no upgrade, invalid, or installed
                                where it was confirmed
start log sector erase          any combination of the six marks
upgrade region                  damaged
==============================  ===============================================

A proof of life in the model is the host reaching the upgrade after a start,
of which the alive mark is the record in the flash. A ghost flag records that
an erase of the log by the golden image, whether by the decision or by a
RECONFIGURE, was cut by a power loss, and the next alive mark clears it. A
ghost flag of each slot records that its alive mark was written by an
upgrade after its start mark. The model checks the following. A pulse of the decision is one that the golden
image gives after configuration, not one that a RECONFIGURE asks for.

==============================================================  ===================================================
Error reported                                                  Rule
==============================================================  ===================================================
the golden region is never written                              no program or erase reaches the golden region
no endless reconfiguration                                      at most one pulse of the decision since the host
                                                                last reached the upgrade or since MARK
                                                                INSTALLED, at every state
the golden image starts an upgrade again only after proof of    at each pulse of the decision, the start before
life                                                            it was a RECONFIGURE by the host, reached the
                                                                host or came before MARK INSTALLED
only the host starts the upgrade again after a failed load      at each pulse of the decision, the last load of
                                                                the upgrade, whether by the decision or by
                                                                RECONFIGURE, reached the host or came before
                                                                MARK INSTALLED
a confirmed upgrade whose last start proved itself is started   when the decision stays, the record is not
                                                                confirmed, the region holds no good image
                                                                that reaches the host, no alive mark was
                                                                written for the last start, or the ghost
                                                                flag of a cut erase is set
the host can start a confirmed upgrade that a cut log erase     when the decision stays on a confirmed record,
kept out                                                        a good image that reaches the host and an
                                                                alive mark written for the last start, with
                                                                the ghost flag set, a RECONFIGURE in the
                                                                golden image would be accepted
a confirmed upgrade has reached the host                        a confirmed record names an image that has
                                                                reached the host since it was written to the
                                                                region, at every state
a confirmed record follows the alive mark of its start          the record became confirmed, by a whole or a
                                                                cut CONFIRM, while the last start had an alive
                                                                mark written by an upgrade after that start,
                                                                at every state
==============================================================  ===================================================

A decision ended by a port reset is not checked by the rule on staying,
because the document has the golden image stay in that case.

Each planted fault below must be reported with the error named. The last
seven are rules of earlier versions of the flash document.

========================================================  ===================================================
Planted fault                                             Error reported
========================================================  ===================================================
decision ignores a missing alive mark                     the golden image starts an upgrade again only
                                                          after proof of life
decision pulses without a start mark                      no endless reconfiguration
decision erases a full log whose last start has no        the golden image starts an upgrade again only
alive mark                                                after proof of life
golden image writes an alive mark                         the golden image starts an upgrade again only
                                                          after proof of life
upgrade writes its alive mark before the host reaches it  the golden image starts an upgrade again only
                                                          after proof of life
CONFIRM with an empty log                                 a confirmed upgrade has reached the host
CONFIRM in the golden role (the role and the upgrade's    a confirmed record follows the alive mark of its
own alive mark both left out)                             start
ERASE SECTOR outside the upgrade region                   the golden region is never written
region write with no update open                          a confirmed upgrade has reached the host
RECONFIGURE from the golden image also writes the alive   the golden image starts an upgrade again only
mark of the last start                                    after proof of life
full log with a proved last start keeps the golden image  a confirmed upgrade whose last start proved itself
                                                          is started
a cut erase of the log by the golden image is not         a confirmed upgrade whose last start proved itself
recorded in the ghost flag                                is started
OPEN UPDATE erases the log before the record              the golden image starts an upgrade again only
                                                          after proof of life
decision counts n and the alive mark from a damaged log   the golden image starts an upgrade again only
                                                          after proof of life
CONFIRM before the alive mark of the last start           a confirmed record follows the alive mark of its
                                                          start
RECONFIGURE from the golden image without a start mark    only the host starts the upgrade again after a
                                                          failed load
RECONFIGURE from the golden image erases a full log of    the golden image starts an upgrade again only
failed starts                                             after proof of life
RECONFIGURE from the golden image accepted on a damaged   only the host starts the upgrade again after a
log                                                       failed load
CONFIRM on an alive mark that the upgrade did not send    a confirmed record follows the alive mark of its
(release 1.0)                                             start
========================================================  ===================================================

The model passes on the document as it stands. Its property on cut erases
leaves out the full log of failed starts of M-7 (design review, Model
checking), which only a new update clears. A fault that names an error of
the unchanged model must still give it by a shorter trace (see Protocol
models).

The model leaves out the timeout of a wait for the flash, READ PAGE and the
status bits, a flash that fails other than by a power loss (so the
read-back of a start mark fails only on a damaged log), an image that hangs
on some loads only, and a host that acts before it has reached the image.
The RTL of the flash port is not checked against the model itself. The
flash unit testbench and the top-level flash cases take their cases from
the same document.

Statistics
----------

``python3 -m model.stats`` (``make stats``) measures the detection statistics
and writes the run records ``runs/stats-<date>.md`` for format 1 and
``runs/stats-short-<date>.md`` for the short format. It uses every core. In
a run with 15 workers on an otherwise idle machine the format 1 part took 2.3
minutes and the short-format part 3.3 minutes, 5.5 minutes in all
(``runs/stats-short-2026-12-23.md``). It is not part of CI.

The false-alarm figures come from the bit-exact chain. Each slot is quantized
complex Gaussian noise at the given level per element and antenna, processed
by the fixed-point engines and the detector with a page of resources on which
nothing is sent. A trial is one resource in one slot, and an alarm is a
resource found present. The trials of a slot share the noise estimate, so the
confidence intervals come from the spread of the per-slot rates.

==========================  ==================================================
Run                         Setup
==========================  ==================================================
Noise range                 full load (512 resources of 14 symbols in 40 RBs),
                            −45 to −25 dBFS in 5 dB steps, 200 slots
                            (102,400 trials) per level, with and without
                            hopping, 16 antennas and 12 (link 3 invalid)
Minimum count               every tap used or guarded (shifts 0, 3, 6 and 9,
                            guard 1) except in Q_min/12 RB-symbols left empty
                            by shorter resources, so the count is exactly
                            Q_min: light load (8 resources in 2 RBs) and full
                            load (512 resources in 40 RBs), at −35 dBFS
One noisy antenna           antenna 5 20 dB above the others
Noise steps                 +20 dB from −45 dBFS and −20 dB from −25 dBFS at
                            symbol 7 of slot 2, reported per slot
Detection                   24 users of one or two bits that send in every
                            slot, fading channel, 16 antennas, −24 to −12 dB
                            per element and antenna
==========================  ==================================================

For the short format a trial is one user in one slot, and an alarm is a DTX
user reported present, that is the largest statistic of its hypotheses at or
above the β word of its link count, length and class in the page's bank. A
false-alarm figure passes within 0.7% to 1.3%. The runs cover one symbol, two
symbols and two symbols with hopping, each in classes 0 to 3:

==========================  ==================================================
Run                         Setup
==========================  ==================================================
Minimum count               vectorized model: per hypothesis the sum over
                            antennas of L unit exponential terms, each antenna
                            divided by an N0 estimate Gamma(Q, 1)/Q that the
                            H hypotheses share; 1 to 4 links, Q of 24 to 336
                            taps with 1 M samples each, and the worst case of
                            each link count again from 96 to 252 taps in
                            steps of 12 with 4 M samples
Noise range                 DTX users of one class and mode that cover every
                            tap of 40 RBs (guard 1), at most 256 users and 512
                            resources, about 40,000 trials per point, −45 to
                            −25 dBFS in 5 dB steps, 16 antennas and 12 (link
                            3 invalid)
At Q_min                    every tap used or guarded except in Q_min/12
                            RB-symbols, so the count is exactly Q_min, light
                            load (the fewest RBs with room for four groups of
                            users) and full load (the most RBs, up to 40,
                            within 512 resources and 256 users), −35 dBFS,
                            about 60,000 trials, beside the vectorized model
                            at the same count
Detection                   20 users of each configuration in 16 RBs, each
                            alone in its RB-symbols, sending in every slot
                            over a four-tap channel (300 ns spacing, 100 Hz
                            Doppler, timing offsets up to 300 ns), −15 to −3
                            dB per element and antenna; measured figures, not
                            checked against a limit
==========================  ==================================================

Minimum noise count
~~~~~~~~~~~~~~~~~~~

Q_min comes from a vectorized model of the statistic. Under noise alone each
antenna contributes 2 × hops unit exponential terms, each divided by the
antenna's N0 estimate relative to the true N0, which is Gamma(Q, 1)/Q for Q
noise taps. The rate of the sum reaching β is measured by Monte Carlo for Q in
steps of 12. The worst case is always four links with hopping, because the
relative variance added by the estimate grows with the number of terms per
antenna. Q_min is the smallest Q whose worst case is at most 1.2%, which keeps
0.1 points of the 0.3-point tolerance for the spread of a measurement at
Q_min. The run record lists the rates and compares the model with the
bit-exact chain at Q_min. The current value is Q_min = 216 noise taps per link
and slot, which the case generator uses as its default.
Top-level testbench
-------------------

The top-level testbench ``tb/top/tb_top.sv`` drives every pin of
``pucch_top``. Four link transmitters replay the link files of a case, an
RGMII host agent runs the host script and records what the device sends, and
``model.check`` compares the record with the model. The ECP5 I/O primitives
are the behavioural models in ``sim/ecp5``.

=====================  ======================================================
File                   Contents
=====================  ======================================================
``tb_top.sv``          25 MHz reference clock (+12 ppm), the device, the
                       agents and a global time-out (``+timeout_us``)
``link_tx.sv``         one link transmitter per link
``rgmii_host.sv``      RGMII host agent
``tb_top_pkg.sv``      state shared by the agents, CRC and FCS functions
``tb_xcheck.sv``       four-state check of the outputs in Icarus
``dp16kd.sv``          model of the block RAM for the netlist, which the
                       installed cell library leaves out
``capture_board.sv``   the SDRAM model behind the board delays of the budget
``spi_flash.sv``       SPI flash model (``tb/models``), loaded from and dumped
                       to a flash file for each boot
``mdio_phy_top.sv``    clause 22 PHY model for Verilator (``tb/models``), with
                       the MDIO line resolved from the drive enables
``run.py``             case generation, builds, runs and checks
=====================  ======================================================

Link transmitter
~~~~~~~~~~~~~~~~

Each transmitter runs its own bit clock of 500 Mb/s, offset by the ``ppm`` of
its link file and modulated by a slow sinusoidal drift (link 0 to 3: 20, 15,
30 and 10 ppm peak over 180 to 310 µs). The forwarded clock has its edges in
the middle of the bits. Every lane has its own skew of a fraction of a bit
plus whole bits, up to 33.2 bits, so the receiver needs delay training, bit
slip and deskew.

Before ``GO`` the links send sync words only. Frame i of a link file starts
at the first word boundary at or after ``GO`` + t0 + i p / (1 + x 10⁻⁶), and
only after at least two sync words. A frame that cannot start within half a
period of its time (after a clock stop) is not sent. Flag bit 1 sends
nothing, bit 0 inverts bit 0 of the CRC, and bit 2 stops the clock and the
lanes halfway through the payload until the frame after. ``STOPCLOCK`` holds
the clock low and the lanes still for its duration, from ``ns`` after t0.

For each slot the transmitters keep the time at which the last payload
half-word of a frame left the pins, over every frame sent whole with a good
CRC. ``LAT`` is the time of the last record byte of the slot at
``eth_txd`` (the last header byte when the slot has no records) minus the
latest of these times.

Host agent
~~~~~~~~~~

The agent transmits with its own 125 MHz clock (−35 ppm) and samples
``eth_txd`` on both edges of ``eth_txc``. By default each edge of ``eth_rxc``
comes 2 ns after the data, as from a PHY that delays RXC. Three plusargs set
the receive timing in ps:

===================  ==========================================================
Plusarg              Meaning
===================  ==========================================================
``+rx_skew_ps``      each RXC edge after the nominal change of its nibble
                     (2,000)
``+rx_spread_ps``    within this distance of each nominal change every line
                     carries the complement of its next value (0)
``+rx_high_ps``      RXC high time (half the period)
===================  ==========================================================

The spread stands for the PHY's output window, the board skew and the input
cell's setup and hold together. A sample taken inside it is wrong on every
line, so a setting passes every frame when both edges of RXC lie outside the
spread and none when either lies inside. The DELAYF model in ``sim/ecp5`` delays its input by 25 ps
per tap, so the taps move the data against these edges, and the windows of
the simulation are those of "Timing at the pins" in the PHY management
document.

Between the agent and the device, ``tb_top`` delays ``eth_rxc`` by
``RX_CLOCK_DELAY_PS``, the insertion of the receive clock that the routed
design leaves out. The runner reads it from the row "RXC insertion left out
of the SDF" of the RGMII budget in the pin and bank plan (3,000 ps) and passes
it to every build, so the simulated device sees the Δ from which its reset
value was derived. A negative figure delays the data instead, and
``+rx_clock_delay_ps`` sets another figure for one run.

The agent first sends ``RESYNC`` every 10 µs until the port answers, because
the port starts as after a reset of ``eth_clk``. The answer must come within
2 ms of the start. ``+resync_every_us`` and ``+resync_limit_us`` change the
two, and ``+skip_resync`` sends nothing before the script does. Each request
waits for its response for 300 µs (``+response_timeout_us``), and a missing
response is an error. Every commit and every fifth other request is sent a
second time with the same sequence number (``+duplicate_every``), and the
second response must equal the first byte for byte. A write to
``PHY_CONTROL`` is never sent twice on purpose, and the agent sends nothing
for 7 µs after its answer, because the DELAYF are stepped from tap 0 for up
to 6.8 µs after a change and frames in that time may be lost.

``GO`` waits until every link enabled in ``LINK_ENABLE`` reports training,
and until 550 µs after the start (``+train_us``), then releases the frames
and waits until every enabled link reports locked. A link locks only after
it has deskewed on a start word, so the lock cannot come before ``GO``.

``WAITSLOT`` reads ``SLOT_STATUS`` every 2 µs. ``DOMAIN_RESET`` sends a read
of ``ID``, or of the address given after the mask, as soon as the write is
answered, or 5 µs after it when an ``eth_clk`` reset has lost the answer. The
read must be answered OK, REFUSED or, after an ``eth_clk`` reset, RESET, and a
read left unanswered for 20 µs fails the run except after an ``eth_clk``
reset. When a reset of ``eth_clk`` drops a response,
the request is sent again with its own sequence number. The polls, the read
after a reset and the initial ``RESYNC`` are not listed as ``RESP`` lines.

Every frame from the device must have seven preamble bytes, the SFD, a good
FCS, at least 64 bytes, EtherType ``0x88B5``, the device's own source address
and the host's address as destination (broadcast is accepted until a request
has executed after a reset of ``eth_clk``), and at least 12 idle bytes before
it. Result frames must count up, and the frames of one slot must follow on
from each other with the same links and flags. Records must carry their slot,
zero bytes 6 and 7 apart from the short-format and overflow bits (byte 6
bits 0 and 1), no state 3, and ascending users. A response must echo the
address, and its count must be the number of values read, or for a write the
number of words written, without values. A run with any of these errors ends
with a non-zero exit status after ``END`` has been written.

Running
~~~~~~~

.. code-block:: sh

   tb/top/run.py                      # CI cases: tests/cases/top_*.json without _full or "ci": false
   tb/top/run.py top_full_worst       # one case
   tb/top/run.py --coverage           # CI cases with RTL line coverage
   tb/top/run.py --netlist            # top_smoke on the synthesized netlist
   tb/top/run.py --icarus             # four-state check of the outputs

A case that fails on the present RTL for a known reason carries ``"ci":
false`` and a ``miss`` entry with the reason. The runner leaves it out of
the CI set and prints its name and reason on every run, and it runs when it
is named. ``top_ci_overflow`` is such a case (README, Known issues).

A case file may hold an ``additions`` entry, which the runner takes out
before it calls the generator and applies to the generated files:

===============  ==============================================================
Field            Meaning
===============  ==============================================================
``layouts``      page layouts used in turn, one per page, each ``{start, rbs}``:
                 hopping two-symbol short-format resources in RBs 0 to
                 ``rbs`` − 1 with hop 0 in r0 at symbol ``start`` and hop 1
                 ``rbs``/2 RBs further on (mod ``rbs``) at the next, spread
                 evenly over the RBs, as many as the symbol cost accepts at the
                 case's ``n_rb`` (users of two bits, and one of one bit or SR
                 alone where an RB needs it). The count comes from the rule in
                 ``tb/unit/sequencer/reference.py``
``refused``      ``{slot, start, rbs}``: the layout of ``start`` and ``rbs`` with
                 one resource more, which the same rule must refuse. It is
                 written and committed after ``WAITSLOT`` of the slot before,
                 and the commit must return 23, then ``COMMIT_STATUS`` is read.
                 The slot must be one of ``unpaged_slots``
``host``         ``{after, lines}`` or ``{before, lines}``: script lines placed
                 right after or right before ``WAITSLOT`` of that slot
``overflow``     ``{set, either}``: slots whose ``overflow`` entry is true or
                 ``"either"``
``link_rules``   ``{link, rule, slots}``: the validity rule of one link in
                 those slots
===============  ==============================================================

The generator takes one resource list for every page, so a case with
``layouts`` is generated once per layout, and every paged slot is taken from
the run of its page's layout: its link frames, its page in the host script
and its entry in ``expected.json``. Both runs must give the same symbol
period.

Outputs go to ``build/tb`` and the generated cases to ``build/cases``. The
last line is ``N passed, M failed`` over the checker results of all cases and
the checks of the runner itself. The simulation defines ``SYNC_JITTER`` and
enables assertions, and the runner fails when the hazard check of the
accumulator bank is missing from the compiled model. The stream checker of
the sequencer unit (``tb/unit/sequencer/stream_checker.sv``) watches the
broadcast as the engines receive it (after the two register stages in
``pucch_top``), and any violation, or a run in which it saw no element, is an
error. The netlist run leaves it out, because the netlist has no such names.

The netlist run synthesizes ``pucch_top`` with ``synth_ecp5``, writes it out
with ``write_verilog`` and simulates ``top_smoke`` on it with the installed
``cells_sim.v``, the ``sim/ecp5`` models and ``tb/top/dp16kd.sv``, because
the installed library has no behaviour for the block RAM and the multiplier.
``sim/ecp5/mult18x18d.sv`` models the multiplier's operand, pipeline and
output registers on its first clock, enable and reset, and stops the run on
any other register setting. Before that, ``tb_cell_models.sv`` synthesizes
memories and products in the forms the design uses, ``dsp_multiply`` in both
of its settings among them, and compares the netlist with its RTL for
100,000 cycles, which must show no mismatch.

The four-state run reads the RTL through ``read_slang`` and writes it out as
plain Verilog for Icarus, because Icarus cannot read named assignment
patterns or unpacked array parameters. That front end turns ``'z`` into
``'x``, so ``eth_mdio`` and ``sdram_dq`` are left out there. Every other
output is sampled every 4 ns from 40 µs to 60 µs after the start and must be
0 or 1. ``--icarus-direct`` gives Icarus the RTL as it is.

Test cases of the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===================================================
Case                              Contents
================================  ===================================================
``top_smoke``                     one paged slot, also the netlist smoke case
``top_ci_traffic``                hopping and non-hopping resources, shifts 2 and 10
                                  with one user present and one DTX, nonzero n_cs,
                                  alternating banks, links skewed and offset in ppm,
                                  slots across the wrap at 65,536
``top_ci_faults``                 CRC errors, a frame not sent, two CRC errors in a
                                  row, a link cut off and rejoined
``top_ci_resets``                 ``mem_clk``, ``eth_clk`` and ``link_clk[1]`` reset
                                  in mid-traffic
``top_ci_latency``                a link whose clock stops during symbol 13, one link
                                  lagging, latency limit 150 µs
``top_ci_dr2_stale``              a first page of 512 resources in 2 RBs, so every
                                  accumulator address is written, then pages of 6 to
                                  24 resources that differ from slot to slot
``top_ci_dr3_no_noise``           shifts 0, 3, 6 and 9 of length 14 in every RB
                                  (guard 1, no noise tap) in the first slot, whose
                                  records are undecided, and again after two slots
                                  with noise taps, where the records carry the held
                                  flag
``top_ci_dr7_bank``               banks 0, 0, 0, 1, 1, 1 by page, writes to the banks
                                  in use (REFUSED) and to the other bank (accepted),
                                  which the next page uses
``top_ci_dr8_eth_reset``          ``eth_clk`` reset right after a commit, which is
                                  repeated after the resynchronize and must return
                                  its first status
``top_ci_dp_reset``               ``dp_clk`` reset in mid-traffic, configuration
                                  again, 12 slots without pages, then a page with no
                                  noise tap, whose records must be undecided
``top_ci_capture``                capture of link 1 antenna 2 and link 3 antenna 0
                                  (links 1.3 µs apart), register trigger, readout of
                                  3,072 words, every word compared with the link
                                  frames
``top_ci_capture_wrap``           ring wrap, tag trigger on slot 802 symbol 5, setup,
                                  arm and readout while recording (REFUSED, nothing
                                  changed), the whole ring read back and compared
``top_ci_capture_reset``          ``mem_clk`` reset alone in mid-capture, a capture
                                  read right behind it, every register back at its
                                  reset value, then a new capture read back
``top_ci_capture_read``           readout of 768 words in three bursts, two after the
                                  commit of one slot and one after the next, so that
                                  the results of each slot leave during a burst; 12
                                  users in 4 RBs, 16 µs symbols, latency limit 150 µs
``top_ci_domain_resets``          ``link_clk[0]`` and ``link_clk[2]`` reset alone in
                                  mid-traffic, each link back within 14 slots, and
                                  the flash port reset alone with a read of
                                  ``FLASH_STATUS`` behind it
``top_ci_link3_reset``            ``link_clk[3]`` reset alone in mid-traffic, with
                                  link 3 starting 750 ns after link 0
``top_ci_slot_jump``              links announcing slot 1204 after 1202 while the
                                  page for 1204 is pending: the page dropped with one
                                  event (code 1, its page id), slot 1204 reported
                                  without records, slot 1203 at most as a header
                                  without records, slots 1205 and 1206 compared with
                                  the model
``top_ci_mdio``                   PHY model at address 1: power-up pulse of
                                  ``eth_phy_rst_n`` (``PHY_RESET_CYCLES`` to 32 more
                                  cycles), clause 22 write and read back, a read of a
                                  read-only register, a command REFUSED during a
                                  frame, a read and a write of absent address 7,
                                  ``PHY_CONTROL`` [14:8] written from the reset
                                  value of 124 taps to 120, 127 and 124, each read
                                  back waiting for confirmation ([16]), confirmed by
                                  a second write and read back with the host link
                                  still working
``top_ci_flash_install``          upgrade of two pages installed over the host port
                                  (OPEN UPDATE, erase, program, READ PAGE check, MARK
                                  INSTALLED), then power-ups: the golden writes the
                                  start mark of slot 0 and pulses, the upgrade writes
                                  its alive mark and is confirmed, the golden writes
                                  the start mark of slot 1 and pulses within 800 µs,
                                  and the upgrade writes its alive mark and shows
                                  "confirmed"
``top_ci_flash_unconfirmed``      an installed upgrade never confirmed, after which
                                  the golden stays, shows the failed trial and
                                  refuses CONFIRM, an upgrade with one body bit
                                  changed, from which the device falls back to the
                                  golden, which stays at that and the next power-up,
                                  a record left by a cut CONFIRM (0x5F), which reads
                                  as a failed trial and is brought back by
                                  RECONFIGURE and CONFIRM, and one left by a cut MARK
                                  INSTALLED, which is invalid
``top_ci_flash_interrupted``      power lost after OPEN UPDATE, during an erase,
                                  during a program and before MARK INSTALLED, over an
                                  earlier upgrade with a failed trial, then a
                                  power-up in which the golden shows no upgrade and
                                  an empty log and stays
``top_ci_flash_refused``          ERASE SECTOR and PROGRAM PAGE in the golden region,
                                  the start log and boot record sectors and above the
                                  upgrade region REFUSED with the update open,
                                  commands 2, 3 and 5 REFUSED with it closed, two
                                  erases (the OPEN UPDATE) and no program at the
                                  flash
``top_ci_flash_resets``           ``eth_clk`` reset during PROGRAM PAGE, after which
                                  the host resynchronizes, finds the port busy and
                                  reads the page back, and a flash port reset during
                                  an erase, which the flash finishes, with the update
                                  closed, ``FLASH_ADDRESS`` at 0 and PROGRAM PAGE
                                  REFUSED after it
``top_ci_flash_damaged``          a confirmed upgrade whose region fails its check:
                                  one start and one failed load, after which the
                                  golden stays without a write and shows the failed
                                  start (FLASH_STATUS[10]) at that and two later
                                  power-ups
``top_ci_flash_hang``             a confirmed upgrade and a trial that get no request
                                  after their load and lose power 600 µs later
                                  without an alive mark, after which the golden stays
                                  at every power-up and shows the failed start or the
                                  failed trial
``top_ci_flash_power_marks``      power lost after the start mark is written and
                                  before the pulse, and during and after the alive
                                  mark, each followed by the power-ups that the start
                                  log decides
``top_ci_flash_power_erases``     power lost after and during the erase of a full
                                  log, each followed by a power-up that erases the
                                  log if needed and starts the upgrade with slot 0,
                                  and between the two erases of an OPEN UPDATE sent
                                  to the upgrade, after which the golden finds no
                                  upgrade and a stale log and the next OPEN UPDATE
                                  erases both sectors
``top_ci_flash_healthy``          a confirmed upgrade over four power cycles and a
                                  RECONFIGURE from the upgrade: each golden boot
                                  writes one start mark and pulses, each upgrade boot
                                  writes its alive mark, and the log count grows from
                                  3 to 8
``top_ci_flash_full_log``         a full log of 128 starts whose last proved itself:
                                  the golden erases the log sector once and starts
                                  with slot 0, then with slot 1, and a full log whose
                                  last start has no alive mark, where the golden
                                  stays, shows 128 starts and refuses RECONFIGURE
``top_ci_flash_recover``          a failed start, RECONFIGURE from the golden, which
                                  writes a start mark, the alive mark of that start
                                  in the upgrade, and a power-up that starts the
                                  upgrade again with the next slot
``top_ci_flash_confirm_refused``  CONFIRM REFUSED in the golden role, with a failed
                                  start and without an upgrade, in an upgrade that
                                  has installed a new image and so has an empty log,
                                  and in the trial of that image before its alive
                                  mark, where it is accepted after the mark
``top_ci_flash_field_upgrade``    an upgrade of three pages installed from the golden
                                  image with no upgrade before it, its trial, alive
                                  mark and CONFIRM, and three more power-ups, each
                                  with a start mark, a pulse within 800 µs and the
                                  upgrade's alive mark
``top_ci_flash_field_failures``   an image with one body bit changed installed from
                                  the golden image, whose trial fails its check and
                                  leaves the golden image with the failed trial,
                                  which then installs a good image that is confirmed,
                                  and a good image whose trial gets no request and
                                  loses power, after which the golden image stays at
                                  two power-ups, shows the failed trial and refuses
                                  CONFIRM
``top_ci_flash_stale_alive``      an installed record over a log that holds only
                                  the alive mark of slot 0: the golden starts slot 0,
                                  the upgrade shows the stale mark (FLASH_STATUS[14])
                                  and refuses CONFIRM, the next golden boot shows the
                                  failed trial and starts slot 1 by RECONFIGURE, and
                                  the upgrade writes its own alive mark and is
                                  confirmed
``top_ci_rx_delayed``             a PHY that delays RXC, Δ of −0.3, 0.9, 2.1 and 3.3
                                  ns (RXC 1.7 to 5.3 ns after the data, spread 1.4
                                  ns): the first answer after power-up within the
                                  search bound, ``PHY_CONTROL`` at its reset value or
                                  at the first entry of the list that works, and a
                                  burst through the setting
``top_ci_rx_aligned``             an edge-aligned RXC (spread 1.1 ns, high time 3.6
                                  ns), Δ of −0.3, 0.6, 1.5, 2.4 and 3.3 ns, checked
                                  in the same way
``top_ci_rx_unconfirmed``         good settings changed and confirmed, a change to 72
                                  taps and one to setting 1 that cut the host off and
                                  are not confirmed, each answered within the
                                  confirmation bound with the old setting back and
                                  [17] set, a second change during the wait that
                                  falls back to the setting before the first, a wait
                                  across a ``dp_clk`` reset, and a write of the
                                  setting in use, which changes nothing
``top_ci_rx_clock_minus_300``     ``eth_rxc`` delayed by −0.3 ns in ``tb_top``
                                  (``RX_CLOCK_DELAY_PS``), a PHY that delays RXC and
                                  an edge-aligned one: the first answer after
                                  power-up within the search bound, a change to
                                  setting 1 at 14 taps, which works for neither,
                                  answered within the confirmation bound with [17]
                                  set, and ``ID`` read through the setting
``top_ci_rx_clock_1500``          the same with ``eth_rxc`` delayed by 1.5 ns
``top_ci_rx_clock_3300``          the same with ``eth_rxc`` delayed by 3.3 ns
``top_ci_short_hypotheses``       15 short-format users, one of each configuration in
                                  each mode (one symbol, two symbols, two symbols
                                  hopping) and no format 1 user, stepping through
                                  their hypotheses and DTX over 9 slots, so that every
                                  hypothesis is sent and decided at least once
``top_ci_short_shared``           format 1 and short-format users in the same RBs
                                  and symbols, hopping in both formats, DTX users,
                                  and bank 1 with its β words never written, so that
                                  every short-format user of a bank 1 page is DTX
``top_ci_short_table_change``     two page layouts in turn and banks 0, 0, 0, 1, 1,
                                  1; after the commit for slot 2302 the β words of
                                  bank 1 are written for a false-alarm rate of 90%
                                  (accepted) and those of bank 0, which is in use
                                  (REFUSED); the records change from slot 2303, the
                                  first page of bank 1, and not before
``top_ci_short_link_loss``        link 2 cut in symbol 6 of slot 2401, which is
                                  decided on 12 antennas with the β words of three
                                  links, and back within 10 slots without a reset
``top_ci_short_dp_reset``         ``dp_clk`` reset 42 µs into slot 2502 with a read of
                                  ``ID`` right behind it, then the configuration
                                  without the β words of bank 1, which must read
                                  0x00FFFFFF, so that every short-format user of a
                                  later bank 1 page is DTX
``top_ci_hop_end_limit``          the densest legal run of four long symbols at 28
                                  RBs and the full symbol timing, links up to 35 µs
                                  apart: a page of 498 hopping short-format
                                  resources in RBs 0 to 5 that end their hops at
                                  symbols 12 and 13, then one of 487 that ends them
                                  at 0 and 1 (``layouts``), every record as the model
                                  gives it and no overflow flag; then the page of
                                  slot 6202 with 499 resources, refused with status
                                  23, so that slot 6202 is reported without a page,
                                  and an accepted page for 6203. ``SLOT_STATUS``
                                  [24] reads 0 after slots 6202 and 6204. Below 28
                                  RBs the symbol cost accepts 512 resources in six
                                  RBs, so no page could be refused
``top_ci_overflow``               an overflow through ``WAIT_LIMIT``: link 3 lags
                                  link 0 by 2.9 symbols and is invalid in every slot
                                  at the default (rule I). The host raises
                                  ``WAIT_LIMIT`` to 4 periods after ``WAITSLOT
                                  6302``, when symbol 0 of 6302 has started without
                                  link 3, so 6300 to 6302 must be clear. From 6303
                                  the sequencer waits for link 3, which is valid,
                                  and links 0 to 2 begin the third frame after each
                                  symbol before the engines have read it, so 6303
                                  and 6304 must carry the flag. The host writes the
                                  default back after ``WAITSLOT 6305``, whose symbol
                                  0 has then overflowed, so 6305 must carry the
                                  flag too. Link 0 completed the next symbol more
                                  than ``WAIT_LIMIT`` before, so that symbol starts
                                  at once and link 3 is invalid from 6305 on, also
                                  after the reset and in the trail. Slots 6306 and
                                  6307 must be clear while ``SLOT_STATUS`` [24]
                                  still reads 1. A ``dp_clk`` reset after slot 6308
                                  clears it, and the pages of 6321 and 6322 carry
                                  no flag
``top_ci_overflow_clear``         no overflow where none is defined: a ``dp_clk``
                                  reset after ``WAITSLOT 7102`` while the links send,
                                  so that frames written before the first slot after
                                  the reset are never read, and a reset of link 3
                                  after ``WAITSLOT 7119``, which rejoins while the
                                  pages go on. No slot may carry the flag, and
                                  ``SLOT_STATUS`` [24] must read 0 before the reset,
                                  during the rejoin of all links, before and after
                                  the rejoin of link 3, and at the end
``top_ci_enable_rejoin``          500-cycle symbols with ``WAIT_LIMIT`` 524 and
                                  ``WATCH_WINDOW`` 20 and a page for every slot. 15
                                  µs after ``WAITSLOT 7401`` the host writes 0 to
                                  ``LINK_ENABLE``, so that 7402 to 7404 run without
                                  a link (byte 6 zero, byte 7 bit 2) and each of
                                  their pages is dropped with one event. 10 µs after
                                  ``WAITSLOT 7404`` (symbol 1 or 2 of the links)
                                  ``LINK_ENABLE`` is written 0xF and the page of
                                  7405 is committed behind it (status 0). Every link
                                  rejoins at 7405 with one event, and 7405 runs with
                                  its page, every link valid and a record for each
                                  user
``top_ci_links_reset_rejoin``     the same timing and pages, with a reset of every
                                  ``link_clk`` 40 µs after ``WAITSLOT 7701`` in
                                  place of the writes: 7702 to 7711 run without a
                                  link, the links rejoin by themselves within 10
                                  slots, and 7712, the first slot with links, runs
                                  with its page and records
``top_ci_enable_records``         a page of 250 users (6 to 255, 299 resources) in 6
                                  RBs at 1,000-cycle symbols, written ahead
                                  (``early_pages``) and committed in slot 7500. 40
                                  µs after ``WAITSLOT 7501`` (symbol 3), in the slot
                                  of that page, the host writes 0 to
                                  ``LINK_ENABLE``. Every record of 7501 must carry
                                  slot 7501, its links and the decisions of the
                                  model. The detector reports users up to 255 last,
                                  so the page holds them
``top_ci_links_reset_records``    a reset of every ``link_clk`` 50 µs after
                                  ``WAITSLOT 7801`` at 700-cycle symbols, with users
                                  248 to 255 in every page: the undecided records of
                                  7801 must carry slot 7801, and 7802 runs without a
                                  link
``top_ci_enable_status``          ``SLOT_STATUS`` and every ``LINK_STATUS`` read in
                                  the two slots without a link after ``LINK_ENABLE``
                                  is written 0 in slot 7600: ``SLOT_STATUS`` [23:16]
                                  zero and every link in state 2 (locked). Each link
                                  reads state 3 with no rejoin before the write, and
                                  after ``LINK_ENABLE`` 0xF in slot 7602 it rejoins
                                  at 7603 with one event, reads state 3 and counts
                                  one rejoin in [31:16], and [23:16] reads 0xFF
``top_full_*``                    full size (40 RBs, the full rate), run outside CI
                                  by ``make full``: ``top_full_nohop``,
                                  ``top_full_hop`` and ``top_full_worst`` with 256
                                  format 1 users, and ``top_full_mixed`` with 128
                                  format 1 users and 128 short-format users of every
                                  class and mode (494 resources), links up to 35 µs
                                  apart, link 3 cut in symbol 13, latency limit
                                  150 µs; ``top_full_dense`` as ``top_ci_hop_end_limit``
                                  at 40 RBs with the resources spread over all of
                                  them: 487 resources ending at symbols 12 and 13 in
                                  slot 6400, 476 ending at 0 and 1 in slot 6401, no
                                  overflow flag, ``SLOT_STATUS`` [24] at 0, the
                                  latency limit of 150 µs, and a page of 477 ending
                                  at 0 and 1 for slot 6402, refused with status 23
================================  ===================================================

The ``top_ci_flash_*``, ``top_ci_rx_*`` and ``top_ci_mdio`` cases are boot
cases, generated by ``python3 -m model.boot``. Each boot is one run of ``tb_top`` that starts
from a flash file and ends with a dump of the flash, when the host script
ends (a power cycle), when the script cuts the power (``POWEROFF``) or when
``reconfig_n`` rises after a pulse. The runner plays the configuration logic:
a power-up loads the image at address 0, a pulse loads the image at the next
boot address of the live image, and an image that fails its check is
replaced by the one at 0. It runs the build of the loaded image's role
(``IMAGE_ROLE`` 0 or 1) and checks the role, the way the run ended, the boot
record, the start log, the upgrade region, the erases and programs seen by
the flash model, and that nothing changed outside the upgrade region, the
4 bytes of the record and the log page. The rest of the start log sector may
only be erased, except in a boot that cuts an erase of that sector. The
start log must hold the expected
count of starts, the alive mark of the last start must be written or erased
as expected, the earlier slots must be as they were before the boot, and the
rest of the page must be erased. A case preloads the log as a count of starts, each
proved but the last, which may be, or as the first bytes of the page
(``log_page``, as a cut erase may leave them). Both roles are built from the
present RTL.

The expected erases and programs of each boot follow "Flash wear" in the
flash port document, on top of those of the host's own commands:

==================================  ======================================
Boot                                Writes of the port
==================================  ======================================
golden image that starts the        one program (the start mark), and one
upgrade, at power-up or by          erase when the log is full
RECONFIGURE
upgrade whose host sends a request  one program (the alive mark)
golden image that stays             none
==================================  ======================================

The flash model leaves random bits in a program or an erase cut by a power
loss, so a cut mark reads as written with a probability of 255 in 256. The
chain of ``top_ci_flash_power_marks`` that cuts the alive mark assumes that
it does and checks it in the dump of that boot. A cut erase of a full log
leaves a damaged log or, when all 128 start marks read as written, a full
one, and either makes the next golden boot erase the log and start with
slot 0 unless the last alive mark reads erased (1 in 256). A boot marked ``silent`` runs with
``+skip_resync``, so the upgrade sees no request at all.

The flash model (``tb/models/spi_flash.sv``) takes its clock from the
``USRMCLK`` model of the device, and every protocol error it counts, a
``reconfig_n`` pulse other than 1.28 µs (96 ``dp_clk`` cycles) and SCK
edges closer than 40 ns fail the run, except a falling edge while the
flash port is in reset: the reset ends a high phase at once, and the run
prints each such cut phase. That exception was added after the flash port
reset case failed once on a phase of 26.7 ns. The PHY model (``tb/models/mdio_phy_top.sv``) is
the unit model with the line resolved in the testbench from the drive
enables of the master and the PHY and the pull-up, because Verilator keeps
no signal strengths. Both models are present in every RTL run.

The ``top_ci_rx_*`` cases shorten the receive setting's times. Each gives
``rx_confirm_cycles``, ``rx_search_cycles`` and ``rx_search_frames``, and the
runner builds the golden role once for each such set, with ``RX_SETTING``
defined so that ``tb_top`` passes them to ``pucch_top`` as
``RX_CONFIRM_CYCLES``, ``RX_SEARCH_CYCLES`` and ``RX_SEARCH_FRAMES``. The
other builds keep the device's times, in which no search window ends within a
run. The cases use 1,500 cycles (20 µs), 3,000 cycles (40 µs) and 4 frames,
and the host sends its request every 8 µs while it has no answer, so every
window holds at least 4 of them, as 250 ms does for 1 s. The bounds are
those of "Search" in the PHY management document with the shortened times.
The tap setting after each change (511 cycles, taken as 512) and the host's
interval are added, because neither shrinks with the shortened times:

=====================================  =====================================
First answer                           Bound
=====================================  =====================================
after power-up, from the start         30 µs for the start of the device,
                                       10 × (window + 512 cycles), 8 µs and
                                       10 µs for a request and its answer,
                                       517 µs in all
after a change that is not confirmed,  ``RX_CONFIRM_CYCLES`` + 512 cycles,
from the send of the write             8 µs and 10 µs, 45 µs in all
=====================================  =====================================

``model.boot`` finds which entries of the search list work for the case's
PHY from the same windows as the document, with ``+rx_spread_ps`` as the
unsettled time around each change. The read of ``PHY_CONTROL`` after the first answer
accepts either no search at all, because the reset value comes from the
routed design and is not known to the case, or a search that stopped at the
first entry from position 1 on that works. An entry within 100 ps of the edge
of its window may stop the search or not, and both are accepted.

``model.boot`` takes Δ from the PHY's skew alone, so ``top_ci_rx_delayed``,
``top_ci_rx_aligned`` and ``top_ci_rx_unconfirmed``, which give the device's
Δ in that skew, run with ``RX_CLOCK_DELAY_PS`` at 0. The
``top_ci_rx_clock_*`` cases keep the PHY's own skew (2 ns, or 0 for an
edge-aligned RXC) and take Δ from the delay in ``tb_top`` at −0.3, 1.5 and
3.3 ns, the range of the search list. They check both bounds above, but not
the entry at which the search stops. The runner sets these delays in a table
of its own.

A request cannot reach a domain in the first cycle after its reset at the
top level. The host port holds one request and drops a frame that arrives
while it executes another (counted in ``RX_DROPPED``), so the host agent
sends its read only when the answer to the ``DOMAIN_RESET`` write is in,
about 1.5 µs after the write, when every reset but that of ``eth_clk`` has
ended. A read that gets no answer within 20 µs fails the run, except after a
reset of ``eth_clk``. The testbench prints where the request lands for the
flash port and for ``mem_clk``. The first cycle is covered by the unit
testbenches:

==================  ==========================================================
Domain              Unit case
==================  ==========================================================
``dp_clk``          host port, ``dp_clk`` reset sweep (a command enters the
                    command FIFO in its first cycle after the reset), and
                    PHY management, ``dp_clk`` reset
``eth_clk``         host port, ``eth_clk`` reset sweep (a frame enters the
                    receive FIFO in its first cycle after the reset)
``mem_clk``         capture, access at the first ``dp_clk`` edge after the
                    release
flash port          flash port, access 0 to 5 ``dp_clk`` cycles after the
                    release of ``flash_rst``
``link_clk[k]``     none needed, because no register is in that domain and
                    the link retrains and rejoins after its reset
==================  ==========================================================

Slot sequencer unit
-------------------

``make unit-sequencer`` runs the lint, the stream checker's own bench and
``tb_sequencer.sv``, which drives the register file and the slot sequencer
together and compares the element and update streams of whole slots with
``tb/unit/sequencer/reference.py``. The reference builds the update lists
and the commit outcome straight from the specification, and a page of any
stream pattern must be accepted by its rules. The ``worst`` pattern (512
resources in six RBs, all ending at symbol 13) keeps to the symbol cost only
below 31 RBs, so ``worst_1`` runs at 30. The ``crowded`` pattern puts all
512 resources in RB 0 from symbol 0, with their ends spread over symbols 8
to 13.

The reference computes the symbol cost D_s of every symbol, the starts from
Λ and the start handed to the next page as the specification gives them,
and checks its own result against the figures of the specification's
examples (2,896, 5,708, 3,029 and 3,440 cycles). Every stream case carries
D_s, and the cycles that each symbol takes in the bench must not exceed it.
The ``dense`` stream runs the two pages of 487 and 476 resources from the
table below in two slots, with the links 893 cycles apart (link 3 one
period behind link 0), and no element may name a buffer slot while its link
writes it.

The symbol cost is checked on the pages of ``cost_1.txt``, each committed
alone to a fresh sequencer with its own ``N_RB``, because a pending page
would answer reason 6. The status must be the one the reference gives, the
commit must answer within 10,000 cycles, ``COMMIT_STATUS`` must show it, and
a rejected commit repeated must be executed again with the same status. The
reference also names the check that refuses each page (a read ending after
R, or a start handed on later than Λ) and stops if the outcome is not the
one the case is meant to have.

=========================================  ====  ========  =========================
Pages                                      N_RB  Status    Refused by
=========================================  ====  ========  =========================
512 format 1 of 14 symbols over 40 RBs     40    0
the same in six RBs (85 or 86 each)        40    23        read and hand-on
six RBs of 59 or 60 at symbol 13           40    0, 23     hand-on alone
six RBs of 60 at symbol 13                 39    0
short format at 0 and 1, 11 or 12 per RB   40    0, 23     read at symbol 1
short format at 12 and 13, 12 per RB       40    0
short format at 12 and 13, 13 in 39 RBs    40    23        hand-on alone
476 or 477 short format at 0 and 1         40    0, 23     read at symbol 1
487 or 488 short format at 12 and 13       40    0, 23     hand-on alone
512 ending at symbol 6 in 22 or 21 RBs     40    0, 23     read at symbol 6
512 hop ends in RB 25 at symbol 13         26    0         hand-on, without the hold
reason 1, 2, 3 or 4 over the cost          40    17 to 20  the lower reason
=========================================  ====  ========  =========================

The lower reasons are tried on the page of six RBs of 60, with the count
field at 513, a resource in RB 40, a user's HARQ-ACK resource given twice or
a hopping resource whose second hop shares an RB and symbol with a hop 0.
The page with 512 hop ends in one RB has its first hops ending at symbol 12
in RBs 0 to 4, so that the start of symbol 13 is late enough for the hold
to decide: counted at 512 the page would hand on a start above Λ.

Reasons 5 and 6 come after reason 7. A refused full page is followed by the
accepted page of 40 RBs, its duplicate, a page of 488 resources that must
still be refused with 23 while that page is pending, and a page of 487 that
must find no free buffer (22). The stream ``spread after a refused page``
commits a page over the cost twice for the slot of ``spread_1`` before that
page, whose streams must then match the reference. Once the slot runs, a
page over the cost for it must return 23 and a page within the cost 21.
The longest commit of a 512-resource page is printed and must stay below
10,000 cycles. ``+fault=4`` turns acceptance and refusal around on every
page of ``cost_1.txt``, and ``make unit-sequencer`` requires that fault to
fail the bench, like the three others.

Capture controller unit
-----------------------

``make unit-capture`` builds three simulations in Verilator and prints
``N passed, M failed`` over all three. The controller drives
``tb/unit/capture/sdram_model.sv`` through board delays of 4.0 ns out and
1.5 ns in, with the device clock half a cycle after ``mem_clk``. The bench
reads the stored words through the model's array and through ``READ_DATA``,
and compares both with the elements that its link senders put into the
frames. Every timing violation at the memory fails the run.

=============  ================================================================
Run            Contents
=============  ================================================================
``rules``      self-test of the SDRAM model, below
``full``       whole memory: registers, register trigger with skewed links
               across the slot wrap at 65,536, header and damaged-frame
               triggers, a silent link, antenna B's link down at arming,
               ``mem_clk`` and ``dp_clk`` resets, a ``dp_clk`` reset in
               mid-record while recording and while triggered, 44 symbols at
               the full rate (bus load 26 % to 28 %), and writes faster than
               the memory takes them (efficiency above 95 %)
``wrap``       ring of 32,768 words (``ROW_BITS`` = 4): recording across the
               end of the ring and readout from the oldest word
``full_size``  outside CI, ``make -C tb/unit/capture full``, described below
=============  ================================================================

Link down at arming
~~~~~~~~~~~~~~~~~~~

Antenna A is link 1 antenna 3 and antenna B is link 3 antenna 1. Link 3 sends
nothing for the first 10 symbols and then returns 800 cycles behind link 1.
The capture is armed 1,500 cycles into a frame, with trigger [25] enabled and
``POST_TRIGGER`` at 15,676, so it ends with 17 records. A frame of A that may
be dropped began within 2,964 cycles of the arm's response, which is the
2,900-cycle window plus 64 cycles for the arm to reach the lanes. The run
requires:

* the trigger word at the tag of the first record (word 960),
* one record for every symbol, with no gap, from the first frame of A that
  began after the window at the latest,
* every word in the model's array as sent, with B's elements zero where it
  is missing,
* B missing in exactly the records of the silent symbols, at least 7 of them,
  with ``PARTNER_MISSING`` equal to their number and ``DAMAGED`` zero,
* the first record read through ``READ_DATA`` equal word by word to A's
  elements, zeros and a tag of status 0 and 3.

When link 3 returns, the frames of A still waiting in its lane are older
than B's first frame. They began long after the window, so they must be
recorded alone and not dropped.

``dp_clk`` reset in mid-record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Antenna A is link 0 antenna 1 and antenna B is link 2 antenna 2, 800 cycles
behind. The reset lasts 16 ``dp_clk`` cycles and starts when link 2 is
between elements 900 and 1,000 of its 1,920, so a record is half written. It
comes once while recording and once while triggered with 500,000 words still
to be written. After the release the run requires:

* the state done,
* ``RECORDS``, ``LAST_TAG`` and ``WRITE_POINTER`` kept, with at least the
  records counted before the reset, and ``TRIGGER_POINTER`` as read before
  the reset when triggered,
* every register unchanged three symbols later, while the links go on
  sending,
* a walk back from ``LAST_TAG`` that finds exactly ``RECORDS`` whole and
  correct records from word 0, the last of them the symbol before the one
  cut by the reset.

SDRAM model
~~~~~~~~~~~

The model is a 256 Mbit x32 SDR SDRAM of 4 banks with 4,096 rows of 512
columns. It takes bursts of 8 and returns read data after the CAS latency of
its mode register, valid from tAC after one clock edge to tOH after the next,
and drives a junk word outside that window. Its timing parameters default to
the assumed part figures of the budget in ``doc/pins.rst``. Each violation is
counted by rule and printed with its time and rule, and the bench fails on any
count but zero. A lasting condition (CKE low, a short clock, a late refresh, a
long activation) counts once.

==================================  ============================================
Rule                                Flagged when
==================================  ============================================
power-up wait                       a command within 100 µs of the first clock
initialization order                a mode register set before precharge all and
                                    8 refreshes
command before initialization       an activate, read or write before the mode
                                    register is set
CKE dropped                         CKE low after it was raised
illegal command                     burst terminate, or any other command the
                                    controller never issues
activate of an open bank            an activate of an active bank
access to a closed bank             a read or write to a bank that is not
                                    active, which covers a closed row because
                                    reads and writes carry no row
bank state                          a refresh or mode register set with a bank
                                    active, or a precharge of a bank during its
                                    auto precharge
tRCD, tRP, tRAS, tRC, tRRD, tRFC    shorter than the part figure, tRP also
                                    before a refresh or mode register set
tRAS max                            a bank active for more than 100 µs
tWR and tDAL                        a precharge within tWR of the last write
                                    beat, or a command to the bank within
                                    tWR + tRP of the last beat of a write with
                                    auto precharge
tMRD                                a command within 2 cycles of a mode
                                    register set
refresh interval                    more than 7.2 µs without a refresh once
                                    the device is initialized
mode register                       a mode other than burst 8, sequential,
                                    programmed write bursts, CAS latency 2 or 3
clock period for CAS latency        a clock shorter than tCK at the CAS latency
                                    set
burst cut                           a read or write before the last beat of the
                                    previous burst
write data not driven               an unmasked write beat with the data pins
                                    released
data bus contention                 both ends driving the data pins
input setup and hold                a command, address, mask or driven data pin
                                    changing less than tIS before or tIH after
                                    a clock edge
==================================  ============================================

``tb_sdram_rules.sv`` runs the cases one after another on one model, which it
restarts before each case. Case 0 breaks no rule. It writes bursts to the four
banks in the order the controller uses, and reads them back at CAS latency 3
and, after a mode register set, at CAS latency 2, which shows that the latency
is taken from the mode register. It must end with no violation, all 32 beats
correct and every rule checked at least once, apart from tRAS max, illegal
command, CKE dropped and contention, which only a fault reaches. Each of the
28 other cases breaks one rule exactly once, and the model must report that
rule once and nothing else. tRP, bank state, tWR and tDAL, and input setup and
hold have two cases each. The tRC case and the clock case run at 7.5 ns,
because at 10 ns tRC follows from tRAS and tRP and CAS latency 2 is legal. The
tRAS max case runs on a second model with the limit lowered to 2 µs, so that
no refresh falls due while the bank is open. Every rule of the model must be
the expected rule of some case.

Full-size run
~~~~~~~~~~~~~

``make -C tb/unit/capture full`` runs outside CI on the whole memory for
about 320 ms of simulated time. The four links send frames of 40 RBs on a grid
of 1/28,000 s, with skews of 0, 400, 1,100 and 2,000 ``dp_clk`` cycles, from
slot 65,400 across the slot wrap. Antenna A is link 1 antenna 2 and antenna B
is link 2 antenna 1. The capture is armed before the first frame and triggers
on the tag of symbol 13 of the 624th slot, with 100 words after it. By then
the ring has wrapped, so it keeps the last 6 symbols of the first slot and 623
whole slots. The run requires:

* a bus load of 26.5 % to 27.3 % while recording,
* one wrap of ``WRITE_POINTER``, seen by polling, with the wrapped flag,
* 8,736 records with none missing or damaged, and pointers that match them,
* every kept record correct in the model's array, with the 8,730th record
  across the end of the ring,
* the oldest whole slot and the last slot, which crosses the end of the ring,
  read through ``READ_DATA`` and equal word by word to the frames sent,
* no timing violation at the memory.

It prints the share of memory cycles that carry a word, the share inside tRFC
and the activates, the pointer before and after the wrap, and the record
across the end of the ring.

PHY management unit
-------------------

``tb/unit/management/run.sh`` tests ``phy_management`` against the PHY model
``tb/models/mdio_phy.sv`` and prints ``N passed, M failed``. It runs in Icarus,
because the model tells a released MDIO line from a driven one by the strength
of the net, which a two-state simulator does not keep. The block runs with
``PHY_RESET_CYCLES`` = 300 and the PHY at address 13, once with a PHY that
answers at the rising edge of MDC and once with one that answers 300 ns after
it, the two limits of IEEE 802.3 clause 22. The two runs also differ in the
parameters of the receive setting, so that the search window is shorter than
the wait for confirmation in one and longer in the other.

=========================  ============  ============
Parameter                  0 ns run      300 ns run
=========================  ============  ============
``RX_DEFAULT_FPGA_DELAY``  0             1
``RX_DEFAULT_TAPS``        0             50
``RX_CONFIRM_CYCLES``      4,000         2,500
``RX_SEARCH_CYCLES``       3,000         5,000
``RX_SEARCH_FRAMES``       4             4
=========================  ============  ============

The bench drives ``rx_frame_toggle`` and ``rx_good_toggle`` from a 125 MHz
clock of its own, with frames at least 85 cycles apart and the good-frame
toggle 72 cycles after the frame toggle.

The model is a clause 22 slave with 32 registers, reset values and read-only
bits. It answers only its own address, and it pulls MDIO low for a zero and
releases it for a one, so a master that drives during a read shows as a strong
level or a conflict. Every violation is counted, and the bench allows none.

==============================  ================================================
Rule                            Limit
==============================  ================================================
Preamble                        at least 32 ones before the start bits
Start and opcode                01, then 10 (read) or 01 (write)
Bits from the master            driven strongly to 0 or 1, from the start bits
                                to the register address and through the
                                turnaround (10) and data of a write
Turnaround and data of a read   released by the master
MDC                             period at least 400 ns, high and low at least
                                160 ns
MDIO                            stable from 10 ns before to 10 ns after each
                                rising edge of MDC that samples a master bit
PHY reset                       low for at least ``PHY_RESET_CYCLES`` dp_clk
                                cycles, no frame while it is low
==============================  ================================================

``tb_mdio_phy.sv`` drives the model from a master in the bench, first with
correct frames and timing at the limits, then with one fault per frame, and
requires exactly the expected rule to fire. One fault is a write of 0x1140 to
register 0 that stops after its first data bit. The model then takes 15 ones
of the next preamble as the rest of the data, writes 0x7FFF and loses the next
frame to a short preamble, as a PHY on the board does. The cases of the block
are:

=====================  =========================================================
Case                   Contents
=====================  =========================================================
Power-up               ``eth_phy_rst_n`` low from configuration for 300 to 322
                       cycles (``dp_rst`` lasts 20), commands REFUSED until it
                       rises, ``PHY_CONTROL`` at the reset value of the run,
                       the ``DELAYF`` model stepped to its taps with one
                       ``LOADN`` from configuration
Read and write         writes to eight registers checked in the model (PHY
                       address, register, data, read-only bits) and read back
                       through ``MDIO_STATUS``, MDC period of exactly 32 cycles
Absent PHY             reads of addresses 0, 22 and 31 set ``MDIO_STATUS[17]``,
                       a read of the PHY clears it, a write to an absent
                       address changes nothing
Busy                   commands during a frame are REFUSED and send nothing,
                       ``PHY_CONTROL`` stays writable
``PHY_CONTROL``        mode and taps read back, [16] set by a change and
                       cleared by the second write, the ``DELAYF`` model
                       reaches the tap count after ``LOADN``, ``MOVE`` pulses
                       at least 4 cycles apart
Unlisted offsets       reads and writes of ten offsets, among them 0x02, 0x100,
                       0x108 and 0xFFFC, answer ADDRESS and change nothing
PHY reset              ``PHY_CONTROL[0]`` gives a pulse of 300 cycles and reads
                       1 meanwhile, commands are REFUSED, and the PHY
                       registers return to their reset values
PHY reset in a frame   ``PHY_CONTROL[0]`` written during a write frame, which
                       the PHY receives whole before the pulse starts
Confirmed change       a confirmed setting kept past ``RX_CONFIRM_CYCLES``
                       with no further ``LOADN``, and a change of [1] alone
                       applied without steps
Unconfirmed change     the setting still applied 40 cycles before
                       ``RX_CONFIRM_CYCLES``, the old one stepped back in
                       ``RX_CONFIRM_CYCLES`` to 2 more cycles after the write,
                       [17] set, and cleared by the next change
Second change          a change halfway through the wait restarts it, and the
                       fallback returns the setting from before the first
Search                 frames and none good: the ten positions in turn from a
                       host setting, round to position 1 again, each step one
                       window after the steps of the last (within the 6
                       cycles of the poll), each setting read back and found
                       in the ``DELAYF`` model
Search held            no step in three windows with every frame good, or one
                       in five, or ``RX_SEARCH_FRAMES`` − 1 frames per window,
                       and a step once good frames stop and once at least
                       ``RX_SEARCH_FRAMES`` frames arrive in every window
Search and wait        no step while a change waits with frames arriving, and
                       the first step one window after the confirmation
Receive ``dp_clk``     a reset of 20 cycles during the wait leaves [16] set
reset                  and the fallback on time, one of 50 cycles in a search
                       window leaves the next step on time
Idle ``dp_clk`` reset  MDC low and MDIO released in reset, ``MDIO_STATUS``
                       cleared, and a read of ``MDIO_STATUS``, a command and a
                       read of ``PHY_CONTROL`` in the first cycle after it
``dp_clk`` reset in a  resets of 8 cycles in the preamble, PHY address,
frame                  register address, turnaround and data of writes and
                       reads, some with MDC high, to the PHY and to an absent
                       address, and resets that last past the end of the
                       frame
=====================  =========================================================

Every accepted request must get exactly one response of one cycle. Every
frame must have as many MDC rises as the first frame of the run, all 32 cycles
apart, and MDC must never rise while ``eth_phy_rst_n`` is low.

A ``dp_clk`` reset never cuts a frame, so the model keeps its frame state
through it and a cut frame shows at the PHY as wrong data and a protocol
violation. Before each reset in a frame, a read of an absent PHY leaves
0x2FFFF in ``MDIO_STATUS``. The bench then requires:

* the PHY to receive exactly the frame that was started (operation, PHY
  address, register and, for a write, the data in the register), with no
  violation,
* ``MDIO_STATUS[16]`` set in the first cycle after the reset, and a command
  REFUSED while the frame finishes,
* ``MDIO_STATUS`` to read 0 once the frame is over, so the result of a cut
  read is dropped,
* MDC low and MDIO released as soon as busy falls, and a command taken by the
  next access,
* ``PHY_CONTROL[1]`` and ``[14:8]`` and the ``DELAYF`` taps kept, with no new
  ``LOADN``, and no PHY reset pulse,
* a PHY reset requested while the frame finishes to give its full pulse,
  starting after the last MDC fall of the frame and at most 64 cycles later.

``python3 tb/unit/management/mutants.py <work directory>`` runs the benches on
broken copies of the block and of the model, and every copy must fail. It also
lists the checks of the benches that no copy trips.

Flash port unit
---------------

``bash tb/unit/flash/run.sh`` lints the two models and ``flash_port``, builds
three simulations in Verilator and prints ``N passed, M failed`` over all of
them. Outputs go to ``build/flash``, or to ``$BUILD`` when it is set. The
simulations define ``SYNC_JITTER``. ``tb_flash`` is the device configuration:
``flash_clk`` is ``dp_clk`` (13.334 ns) and the port has its default
parameters. ``tb_flash_separate`` builds the same bench with
``SEPARATE_FLASH_CLOCK``, which gives the flash side a 25 MHz clock of its own
that drifts against ``dp_clk`` by 50 ppm, with ``SCK_HALF_CYCLES`` = 1,
``PULSE_CYCLES`` = 32, ``GAP_CYCLES`` = 4 and ``TIMEOUT_BITS`` = 12 (a wait
for the flash ends after 164 µs), so the handshake is also run across a true
crossing and the time-out is reached.

The bench ``tb_flash.sv`` holds two ``flash_port`` instances, one with
``IMAGE_ROLE`` = 0 (golden) and one with ``IMAGE_ROLE`` = 1 (upgrade), which
share one flash model through the configuration model. The configuration
model plays the configuration logic and the pin ring of the device. Only the
loaded image is live. The other is held in configuration with ``config_rst``,
``flash_rst`` and ``dp_rst`` asserted, and its pins are released. The loaded
image's resets are released at a ``flash_clk`` edge, ``dp_rst`` two
``dp_clk`` edges later. A ``DOMAIN_RESET`` of the flash port is modelled as
``flash_rst`` alone for 16 ``flash_clk`` cycles, or longer where a case needs
more accesses inside it. The SPI clock is taken from the ``USRMCLK`` model of the live
image. ``host_seen`` of each port is pulsed by every request that the port
takes, as the register file would pulse it, except where a case cuts that
link and pulses ``host_seen`` alone at a chosen time.

Configuration model
~~~~~~~~~~~~~~~~~~~

``tb/models/fpga_config.sv`` loads the image at address 0 at power-up. When
the live image releases ``reconfig_n`` after a low pulse, it loads the image
at the live image's next boot address. An image that fails its check is
replaced by the one at 0, and with no valid image at 0 the device stays
unconfigured. The model reads the flash itself over SPI at 12.5 MHz, starting
2 µs after power-up or the pulse. It measures every pulse, and the bench
requires 1,280 ns ± 1 ns in both configurations.

An image in the simulation is a header and a body:

======  ====  ===============================================================
Offset  Size  Contents
======  ====  ===============================================================
0       4     magic 0x50 0x49 0x4D 0x47
4       1     role, 0 golden or 1 upgrade
5       3     next boot address, big-endian
8       2     body length, 1 to 4,096 bytes, big-endian
10      2     zero
12      4     CRC-32 (IEEE 802.3) of the body, big-endian
16            body
======  ====  ===============================================================

An image fails its check if the magic, the role, the length or the CRC is
wrong. The golden image has a body of 300 bytes and next boot address
0x400000. The upgrade has 700 bytes and next boot address 0. The golden is
placed in the flash model directly, and the upgrade is written through the
port.

Note that reconfiguration starts at the rising edge of ``reconfig_n``, so the
image that pulses stays live during the pulse. A device resets its logic
while PROGRAMN is low. Flops that ``config_rst`` does not reach keep their
state across a reconfiguration in the bench, where the device would load
their initial values.

SPI flash model
~~~~~~~~~~~~~~~

``tb/models/spi_flash.sv`` is a 16 MB SPI NOR flash in mode 0 with 64 KB
sectors and 256-byte pages. It takes READ (0x03), WRITE ENABLE (0x06), READ
STATUS (0x05, bit 0 write in progress, bit 1 write enable latch), SECTOR
ERASE (0xD8) and PAGE PROGRAM (0x02). A program only clears bits, and the
write enable latch is cleared when an erase or a program ends. An erase or a
program executes at the rising edge of CS_N, and a transfer that ends inside
a byte is dropped. ``load`` and ``dump`` read and write a region as a
``$readmemh`` file, and ``peek`` and ``poke`` give the bench direct access.
The bench can protect a range of bytes (``protect_base``, ``protect_size``),
as the block protect bits of a real part do. An erase or a program that
touches the range is ignored and counted, clears the write enable latch and
leaves the flash idle. An erase or a program started while ``slow_ns`` is
set takes that long.

==============  ==========  =================================================
Parameter       Bench       Meaning
==============  ==========  =================================================
``SIZE``        16 MB       bytes, addresses wrap at the end
``ERASE_NS``    20,000      sector erase time
``PROGRAM_NS``  4,000       page program time
``OUTPUT_NS``   7           MISO valid after the falling SCK edge
==============  ==========  =================================================

The model counts an error, and the bench fails, for:

* a program or an erase without the write enable latch set,
* any command but READ STATUS while an erase or a program runs,
* a page program whose data run past the end of the page,
* an unknown command,
* SCK high when CS_N falls,
* MOSI changed at two or more rising SCK edges while CS_N is high, which is
  data clocked into a deselected device (one change is taken as MOSI going
  to its idle level),
* WRITE ENABLE with more bytes, an erase with other than four bytes, and a
  program without data.

The command that caused an error is not executed. When power is lost during
an erase, every byte of the sector takes a random value. During a program
only a random part of the bits to be cleared are cleared.

The bench also requires every SCK edge to follow the last by at least 40 ns,
except a high phase cut short by ``flash_rst``, which stops the SPI clock at
once, and the chip select of each port to stay high for at least 160 ns.

Cases
~~~~~

``tb_flash_models.sv`` checks the models alone: the status bits, busy
times, erase and program, bit clearing, address wrap, writes into and beside
a protected range, a slow program, each error above once, a transfer cut inside a byte, power lost during an erase, load and dump, and
the configuration model with a valid golden image, an erased, a corrupted and
a wrong-role upgrade, fallback, power loss and a bad golden image. The cases
of ``tb_flash.sv`` are:

===========================  ==================================================
Case                         Contents
===========================  ==================================================
Install and confirm          OPEN UPDATE, which erases the boot record sector
                             and then the start log sector, 64 sector erases,
                             the upgrade programmed and read back and MARK
                             INSTALLED, then a power cycle after which the
                             golden writes the start mark of slot 0 and pulses,
                             and the upgrade is in trial and writes its alive
                             mark, CONFIRM, a power cycle after which the
                             golden starts slot 1, then RECONFIGURE in the
                             upgrade, which leads through the golden (slot 2)
                             back to the upgrade
Unconfirmed upgrade          no CONFIRM and two power cycles, after which the
                             golden stays, shows the failed trial and writes
                             nothing, and CONFIRM is REFUSED in the golden role
Upgrade failing its check    one body bit changed, so the device falls back to
                             the golden, which shows the failed trial and the
                             start without an alive mark, also after a power
                             cycle
Interrupted update           power lost after OPEN UPDATE, in an erase, in a
                             program and before MARK INSTALLED, over an earlier
                             failed trial, after which the golden stays and
                             shows no upgrade and an empty log and the upgrade
                             region is never loaded
Writes outside the region    PROGRAM PAGE and ERASE SECTOR at 13 addresses in
                             the golden region, the log and boot sectors and
                             above the upgrade region, REFUSED with the update
                             open, no erase or program at the flash and every
                             sector unchanged, commands 2, 3 and 5 REFUSED with
                             the update closed, the first and last page and
                             sector of the region accepted
``flash_rst`` in a write     ``flash_rst`` for 8 µs from the third SCK rise of
                             an erase and of a program command, which must
                             cut a byte, with accesses
                             REFUSED in reset, the write finished by the
                             flash, no command to it while busy, the update
                             closed and ``FLASH_ADDRESS`` back to 0
Access after ``flash_rst``   a read of ``FLASH_STATUS`` or a write of
                             ``FLASH_ADDRESS`` presented 0 to 5 ``dp_clk``
                             cycles after the release, answered REFUSED, or
                             OK with the written value kept
``DOMAIN_RESET``             seven records and logs, among them an unmarked
                             start and a full log, then a reset: the golden
                             shows the state and the log count and neither
                             writes nor pulses
Busy                         a command during the power-up decision, codes 0
                             to 15 during READ PAGE and 1 to 7 during an
                             erase, and buffer reads and writes, all REFUSED,
                             with the buffer unchanged and ``FLASH_STATUS[7]``
                             kept until the next accepted command
CONFIRM                      REFUSED in the golden role, then in the upgrade
                             that RECONFIGURE of the golden loaded with the
                             start mark of slot 0 before the host has reached
                             it, with the record installed and an empty log,
                             with no upgrade, the invalid records 0x3F505544
                             and 0x0F505543, a confirmed record, and with the
                             record installed and a start whose alive mark is
                             not written. The upgrade writes no alive mark with
                             an empty log, no upgrade or an invalid record, one
                             for the confirmed record, and no second one in the
                             same configuration
Register bus                 every register REFUSED in reset, ten unlisted
                             offsets answered ADDRESS, ``FLASH_ADDRESS`` and
                             the buffer read back, READ PAGE in the boot
                             sector and of the last page
Invalid record               six invalid records, 0x5E and 0x0F with the
                             magic among them, over an empty log and a log of
                             three proved starts, with which the golden shows
                             invalid, stays and writes nothing
Boot decision                every row of the decision table at power-up:
                             ten in which the golden stays (no upgrade and
                             invalid with and without starts, installed with a
                             proved and an unmarked start, the cut CONFIRM
                             value 0x3F with a proved start, confirmed with an
                             unmarked start and with a full log whose last
                             start is unmarked), each with the flag it shows
                             and, for a failed trial or start, the flag clear
                             in the next configuration, and seven in which it
                             starts the upgrade (installed, the cut CONFIRM
                             value 0x5F and confirmed with an empty log,
                             confirmed at slots 1, 5 and 127, and a full log,
                             erased before slot 0), each with the exact
                             writes, the log page and the upgrade's status,
                             and marks of 0x5A and 0x7E counted as written
Start mark not read back     an installed record over a log whose only
                             written byte is the start mark of slot 1, a
                             damaged log that the installed record ignores, so
                             that the start of slot 0 reads back as two
                             starts, then a start mark and a log erase ignored
                             by a protected flash, each with FLASH_STATUS[11]
                             and no pulse, then the flag cleared by the next
                             configuration
OPEN UPDATE cut              power lost, and in a second run the port reset,
                             after the record erase of OPEN UPDATE over a
                             confirmed record with a failed start, after which
                             the golden shows no upgrade over the old log,
                             stays and writes nothing, and the next OPEN
                             UPDATE erases both sectors and shows the update
                             open only once the log erase has ended
Damaged log                  a confirmed record over a log holding only the
                             alive mark of slot 0, over three proved starts
                             with a start behind a blank slot, and over a log
                             that RECONFIGURE refused, after which the golden
                             erases the log, shows FLASH_STATUS[13] while busy,
                             starts slot 0 and the upgrade writes its alive
                             mark
RECONFIGURE of the golden    a pulse and no write with no upgrade. With an
                             installed record whose trial proved itself, the
                             start mark of slot 1 before the pulse, the alive
                             mark and an accepted CONFIRM. With a confirmed
                             full log whose last start proved itself, an erase
                             and slot 0. REFUSED, with no write and no pulse,
                             on a confirmed full log of failed starts and on a
                             damaged log under an installed and a confirmed
                             record
CONFIRM and the alive mark   the cut CONFIRM value 0x5F over an empty log,
                             started by the golden as a trial, CONFIRM REFUSED
                             in the upgrade until ``host_seen``, then accepted
                             after the alive mark, leaving 0x1F
Alive mark                   none before ``host_seen``, then exactly one, and
                             none after more requests and a reset, the host
                             forgotten by a new configuration, ``host_seen``
                             during the boot read, a command and a buffer
                             write REFUSED while the mark is written, a reset
                             that cuts the program, after which the mark is
                             written again, and a reset after the flash took
                             the program, after which it is not
Failed start recovered       the golden stays with a failed start, also after
                             a reset, RECONFIGURE writes the start mark of the
                             next slot and loads the upgrade, which writes its
                             alive mark, and the next power-up starts the
                             upgrade again
Alive mark and the buffer    ``host_seen`` 0 to 11 ``dp_clk`` cycles after a
                             buffer write is taken, each time in a new
                             configuration, with the data read back and the
                             mark written, and at least one offset at which
                             the mark waits for the access
Time-out                     ``tb_flash_separate`` only: a start mark and an
                             alive mark that the flash takes three time-outs
                             to program, after which the golden stays with
                             FLASH_STATUS[9], and the upgrade shows it, is idle
                             and does not try the mark again
Timing                       register read, buffer write and read, every SPI
                             byte and READ PAGE timed against bounds derived
                             from the RTL, exact cycle counts in the device
                             configuration
===========================  ==================================================

The device configuration gives a register read of 13 ``dp_clk`` cycles
(173.3 ns), a buffer write of 17 and a buffer read of 18, an SPI byte of 52
cycles (693.4 ns) and a READ PAGE of 13,529 cycles (180.4 µs) from the
command's response to the end of busy. A start of the upgrade by the golden
image must pulse within 546 SPI bytes and 11 transfers of the release of
``flash_rst`` (381.8 µs in the device configuration, 442.9 µs with the
separate clock).

Every accepted request must get exactly one response of one cycle. An
unlisted offset in reset may answer REFUSED or ADDRESS, because the interface
gives both rules.

``python3 tb/unit/flash/mutants.py <work directory>`` runs the benches on 68
broken copies of the port and of the models, every one of which must fail.
``FLASH_MUTANT_WORKERS`` copies are built at a time (two by default, four
under ``make mutants-flash``), each compiling on two cores.

Planted faults in the unit benches
----------------------------------

Each unit bench below is run on broken copies of its unit, and every copy
must make the bench fail. A copy whose text is no longer found in its file
counts as a failure, so a stale list cannot pass. The release run runs every
set (``make release``, lane of the planted faults).

========================  ======  ====================================================
Target                    Copies  Bench
========================  ======  ====================================================
``mutants-flash``             68  ``tb_flash``, ``tb_flash_models``, ``tb_flash_separate``
``mutants-management``        80  PHY management benches under Icarus
``mutants-capture``           77  capture controller bench
``mutants-detector``          49  detector bench
``mutants-engine``            16  engine pair bench, one generated case each
========================  ======  ====================================================

The planted faults of the whole design (``make mutants``, in the CI) are
listed in ``tests/mutants.tsv``.
