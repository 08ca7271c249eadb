Muar-ABE protocol models
========================

The ring exchange is the block's protocol, so we check it in Murphi before its
RTL is written. Two models cover it. ``murphi/ring_exchange.m`` holds the
messages between three engines and a host. ``murphi/compute_buffer.m`` holds
one engine's compute pipeline against its block buffers, cycle by cycle. Both
are checked with Rumur, whose generated C is compiled with ``cc -O2 -mcx16``.

Running
-------

``make model`` at the top installs Rumur through
``scripts/install_model_tools.sh`` and runs ``make -C murphi``. The models can
also be run alone::

    make -C murphi check      # both models, must end with "No error found"
    make -C murphi seeded     # each seeded bug must be caught
    make -C murphi            # both of the above

Outputs go to ``build/murphi``. The verifiers run with two threads and a
limit of 300 seconds. A time-out, a verifier error or a missing "No error
found" line fails the target. A seeded run fails the target unless the
verifier stops with exactly one error carrying the expected message.

Ring exchange model
-------------------

What it holds
~~~~~~~~~~~~~

* Three engines in a ring. Link e runs from engine e to engine e + 1 and holds
  one word, which stands for the receive and transmit FIFOs of that link.
* Blocks of two payload words. Each word carries the engine and buffer it was
  loaded from, its word index and the number of steps that have updated it.
* Setup by the host: a row load (one message) and two load blocks for every
  engine, each addressed by hop count and forwarded on the way.
* A start with hop count 2 into engine 0. Every engine forwards it first and
  then starts its run.
* A run of ``STEPS`` steps, 1 to 4, chosen by the host. Step 0 computes buffer
  0 without exchange. In step s >= 1 the buffer finished in step s - 1 is sent
  as a run block and refilled in place from upstream. Incoming word w is
  written only after outgoing word w was read. Compute of word w of a buffer
  being refilled waits until the received count exceeds w.
* The run rules of the interface note: until the last run block of the run
  is received, any other packet is dropped with the error bit set. After it,
  such a packet waits in the receive FIFO until the engine is idle. An engine
  goes idle only when every step is computed and the last outgoing and
  incoming run blocks have ended. It then sends a status packet with hop
  count 2.
* An abort from the host, at any point of the run, which pads a run block
  being sent, is passed on as a new abort packet and ends the run at every
  engine.
* Read-out: after every status packet has passed, the host reads the last
  computed buffer of each engine with a read request and checks the words of
  the response.

The host sits on link 2, between engine 2 and engine 0. It sees every word
that engine 2 sends and puts its own packets onto that link between packets.
The host chooses one of three runs at the start: a normal run, a run with a
stray row load sent to engine 0 during the run, or a run with an abort.

What it checks
~~~~~~~~~~~~~~

==============================================  ==================================
Property                                        Form
==============================================  ==================================
Freedom from deadlock                           no state without a rule, before
                                                the host has finished
Block data arrives unchanged and in order       assertion on every received run
                                                block word and every computed
                                                word (block, step, word index,
                                                update count)
Run blocks arrive in step order                 assertion on the sender's step in
                                                the run block header
Setup arrives before the start                  assertion at each start
No engine idle with a run block coming          invariant, and assertion on a run
                                                block reaching an idle engine
No forwarded or response packet lost            assertion on every drop in a run
                                                (only the stray row load may be
                                                dropped), error bit invariant
Host sees every end-of-run status, once         assertion at each status, and
                                                invariant at read-out
Read-out returns the final words                assertion on each response word
==============================================  ==================================

Cover properties show that the run reaches a late upstream block in the last
step, a link pause in the middle of a block while compute waits, a stray
packet both dropped and held, and an abort that reaches every engine.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Keys, rows, the pipeline and its write-back timing. A word is fetched and
  written back in one step here. The compute model covers that part.
* Configuration writes. ``STEPS`` is the same at every engine and set before
  the start, and ``STATUS_HOPS`` is 2.
* The status word. A status packet is one word in the model, with the error
  bit in the header (see the findings below).
* Read requests of a dQ row or of the status, packets of a wrong length or an
  unknown type, core and fabric resets, padding after a core reset and the
  framing across clock domains.

Compute and buffer model
------------------------

What it holds
~~~~~~~~~~~~~

The model runs one rule a core cycle. In each cycle the upstream may or may
not offer the next word of its run block, and the downstream may or may not
take the word waiting for it, so every link timing is explored.

* Three keys a block, two words a key (K and V in word 0, dK and dV in word
  1), two rows and ``STEPS`` of 1 to 4.
* The operand sets: two sets that alternate by key across step boundaries,
  each loaded by two fetches and freed by its write-back.
* The pair issue pointer, one pair a cycle, and a drain of two cycles from the
  last pair of a key to its write-back.
* The operand fetch, running ahead of the pair issue. Every fetch of a buffer
  that is being refilled waits until the received count exceeds the word it
  reads, for every key.
* One single-port memory holding both buffers. Write-back goes first, then
  the fetch, then the link side, which alternates send reads and receive
  writes. A receive write of word w waits until word w has been read by the
  send.
* The hand-over of a buffer to the exchange one cycle after its last
  write-back, once the exchange before it has ended. An exchange ends when
  all its words have been read and written.
* One-word receive and transmit FIFOs.
* Idle only after the last pair has issued, both operand sets have been
  written back, no hand-over is pending, the last exchange has ended and the
  transmit FIFO is empty.

What it checks
~~~~~~~~~~~~~~

=================================================  ==============================
Property                                           Form
=================================================  ==============================
No fetch reads an old word                         assertion on each fetch (block
                                                   of the right exchange, not yet
                                                   written back)
No refill overwrites a word under compute          assertion at each write-back
No write-back overwritten before it was sent       assertion on each word leaving
                                                   the transmit FIFO (right block,
                                                   word index and write-back step)
Final contents in the first idle cycle             invariant
Every block sent and received at idle              invariant
Freedom from deadlock                              liveness: the end of the run is
                                                   reachable from every state
=================================================  ==============================

Cover properties show a later key's fetch waiting on the refill, a link pause
in the middle of a block while a fetch waits, and a late upstream block in the
last step.

What it leaves out
~~~~~~~~~~~~~~~~~~

The lanes, the loop through the top, the dQ memory (its read and write never
meet, by the frame timing in the interface note) and the framing of packets.
The three block memories are merged into one, which makes the model's
collisions more frequent than the design's. A frame is one cycle and a key has
two rows, so the key takes far fewer cycles against the drain than at full
size.

Decisions taken for the models
------------------------------

The interface note is silent on these points. Each is the smallest choice
that lets the model run, and the first three are rules that integration must
follow.

* The host is a tap on one link of the ring. It sends into engine 0 between
  packets and sees every word that passes. ``STATUS_HOPS`` is the number of
  engines less one, so every status packet passes the host once.
* The host sends a read request only after every end-of-run status has
  passed, and keeps one request outstanding at a time.
* Forwarding is cut through: the receive side hands a header to the transmit
  side when it is free and then passes each payload word across. The transmit
  side sends an abort, then a status, ahead of anything forwarded.
* An abort acts at once anywhere in a run, also after the last run block has
  been received, although other packets wait in the receive FIFO then. The
  design differs there: an abort after the last run block waits until idle
  and then only sets the aborted bit (interface note, "Further rules").
* A run block of an aborted run that has not started to leave is not sent.
  One already leaving is padded.
* Inside the compute pipeline, a write-back goes ahead of an operand fetch at
  the memory, since the tiles send write-back words on fixed cycles.

Findings
--------

Counterexamples found
~~~~~~~~~~~~~~~~~~~~~

Three counterexamples came from development versions of the ring model. Their
traces are not kept, and the figures below are those of the runs that found
them.

1. Old operands after a late hand-over. With the hand-over as a free rule,
   engine 0 finished steps 0 and 1 before the exchange of step 1 began, and
   step 2 then read buffer 0, which still held the block of step 0 (1,316
   states). The buffer counts as whole until its exchange starts, so any
   delay between the last write-back and the hand-over lets a fetch read old
   words. With the hand-over at the first cycle after the last write-back, no
   run reaches this, because the receive of an exchange never finishes before
   its send. It does recur when the end of an exchange also waits for the
   transmit FIFO to drain, as the seeded run ``compute_late_handover`` below
   shows. We ask that the microarchitecture note's ``buf_words`` read zero
   for a buffer from its last write-back until its exchange starts.
2. Status packets fill the ring. With the status packet at its two words, the
   three engines went idle close together. Each sent its own status while
   holding another's status header that it had to forward, and all three
   one-word links were full (61,071 states). At full size a receive FIFO
   holds many status packets, so the model takes the status as one word. The
   models do not decide how deep the link FIFOs must be for 32 engines.
3. A held read request deadlocks the ring. A read request that reached engine
   0 after its last run block waited in the receive FIFO, and was answered
   after the run. The response went round the ring back to engine 0 while
   the other engines' status packets were being forwarded, and engine 0 could
   not take the status it had to forward while its own response was leaving
   (137,192 states). A response is longer than all the buffering of a ring at
   any size, so this case is real. The host must not send a read request
   into a running ring, so the model's stray packet is a row load.

Seeded bugs
~~~~~~~~~~~

Each bug is made by ``make -C murphi seeded`` in a copy of the model under
``build/murphi``.

==========================  ===================================  ============================================
Seeded bug                  Error (states)                       Trace
==========================  ===================================  ============================================
Ring: idle without the      "packet lost in a run"               With ``STEPS`` 2, engine 0 computes both steps,
exchange condition          (8,926)                              goes idle without sending its step 0 block and
                                                                 sends its status. Engine 1, still waiting for
                                                                 that block, drops the status, so the host
                                                                 would never see it.
Compute: interlock on key   "fetch read an old word"             With ``STEPS`` 3, the step 1 exchange receives
0 only                      (381)                                two words and the upstream pauses. Key 0 of
                                                                 step 2 is fetched from them, and the fetch of
                                                                 key 1 reads word 2, which still holds the
                                                                 block just sent.
Compute: idle without the   invariant "final contents at idle"   With ``STEPS`` 2, the engine goes idle after
exchange condition          (622)                                its last write-back while the exchange has
                                                                 sent one word and received none.
Compute: exchange ends      "fetch read an old word"             The step 1 exchange waits for its transmit
only when the transmit      (2,704)                              FIFO, so the hand-over of step 2 comes late,
FIFO has drained                                                 and the fetch of key 0 of step 3 reads the
                                                                 block of step 1 from buffer 1.
==========================  ===================================  ============================================

The states are those of the run in Results below. The state count of a
failing run, and which of the shortest traces is printed, vary with the
scheduling of the two threads.

Results
-------

Run with ``make -C murphi all`` (two threads, Rumur 2025.02.02, GCC 12):

================  ==========  ============  ==========  ===========================
Model             States      Rules fired   Time        Result
================  ==========  ============  ==========  ===========================
ring_exchange     1,997,026   6,311,798     31 s        no error, every cover hit
compute_buffer    4,299       17,184        below 1 s   no error, liveness proven,
                                                        every cover hit
================  ==========  ============  ==========  ===========================

The whole target, with the four seeded runs and the compiles, took 2 min 8 s.
The passing runs give the same counts on every repeat (three runs, 28 to
31 s for the ring model). Neither model was cut down for time.

Bench tests
-----------

Each counterexample becomes a testbench run:

* A late hand-over: ``STEPS`` 4, with ``link_out_ready`` held low across the
  end of the step 1 exchange while the upstream block arrives whole. Results
  must be bit-exact.
* A status packet to forward that arrives while the engine's own status is
  held back by ``link_out_ready``. Both must leave whole and in order.
* A read request that arrives after the last run block. It must be answered
  after the end-of-run status, with the final contents.
* A last incoming run block that arrives late. The engine must stay in the run
  until it is written, and the status must follow it with no error bit.
* A link pause after the words of key 0 of a refill. Compute must stall, and
  results must be bit-exact.
* A read in the first idle cycle after a run whose last incoming block was
  late.
