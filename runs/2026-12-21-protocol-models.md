# Protocol models

The link and gather models of specification section 11 were checked with
rumur v2025.02.02-1 (Debian package 2025.02.02-1), two threads, verifiers
compiled with `cc -O2 -mcx16` (GCC 12.4.0). The command was `make model`.

## Results

The final runs are given below.

| Model            | States    | Rules fired | Time | Result                                |
|------------------|-----------|-------------|------|---------------------------------------|
| link             | 628,912   | 2,507,295   | 3 s  | No error found                        |
| gather           | 111,228   | 2,669,472   | 10 s | No error found                        |
| link, planted    | 20,498    | 65,302      | 0 s  | result from the wrong map             |
| gather, planted  | 2,834     | 23,856      | 0 s  | word issued after its box retired     |

The planted link fault lets the load barrier be taken with a pose in a lane.
The planted gather fault drops the window test from retirement. Both were
caught, and `make model` fails if either passes. With `RUMUR=rumur-missing`
the target stops with "rumur-missing is not installed".

## Gather model cut down

The first gather model ran both lanes in full with three boxes each. It was
stopped by the 600 s time-out with about 8.4 million states explored and
millions still queued, so it decided nothing. A version with rumur's
liveness property explored 730,000 states in 163 s and then spent the rest of
its 600 s proving liveness, also undecided. Lane 1 was replaced by a contender
that requests any set of banks, and liveness by a two-cycle stall assertion
and an end-state invariant.

| Gather version                      | States     | Time   | Outcome          |
|-------------------------------------|------------|--------|------------------|
| two full lanes, 2 banks             | > 8.4 M    | 600 s  | stopped, undecided |
| contender, 3 banks, 3 words         | 1,161,173  | 340 s  | no error, over limit |
| contender, 2 banks, 3 words         | 111,228    | 10 s   | no error         |

## Faults found

With three banks, the plan's retirement rule (marker in the window and every issued word
returned) retired a box while a word of it still waited in the window for a
bank held by the other lane:

    Assertion failed: build/model/gather_plan.m:241.7-242.43: word issued after its box retired
    20126 states, 355776 rules fired in 2s.

Retirement now also requires that no window slot holds a word of the box.

With the link allowed to come up while a pose from before the loss was still
in a lane, the pose's result followed the SYNC response:

    Assertion failed: build/model/link_early.m:386.7-65: result for another pose
    34970 states, 109879 rules fired in 0s.

The link now comes up only when no such pose is left. The first link model
also deadlocked when the host paused for a resend halfway through a
MAP_BRICK, and the host now completes a packet before it pauses.

With FIFOs of two entries the planted barrier fault was not caught, because
the full reply FIFO held the reader until the pose had left its lane. The
FIFOs were raised to three entries.

## Not checked

Word-level framing, trace readback and its padding, SDRAM resets and register
writes are outside both models. Nothing here was run against RTL.
