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

## Trace model

The trace model of specification section 11.3 was added later and run with
the same rumur, flags and compiler through `make model`. The final runs are
given below, with the core's entries as the RTL has them (see Entry register
of the RTL).

| Model            | States     | Rules fired  | Time  | Result                                        |
|------------------|------------|--------------|-------|-----------------------------------------------|
| trace            | 23,574,686 | 116,517,540  | 132 s | No error found                                |
| trace, planted   | 3,958      | 9,308        | 0 s   | record written while a read holds the buffer  |

The planted fault removes the dispatcher's wait for the read in progress
from TRACE_CONTROL writes, so an arm behind a TRACE_READ restarts capture
under the read. It was caught. A scratch copy with the drain fault of the
next section made `make model` stop at the trace model with a deadlock.

One run of `make model` failed at the gather planted fault, which stopped
with "box result differs from the OR of its words" in place of the expected
message, because with two threads the thread that reaches an error first
varies. The planted verifiers are now built for one thread, which makes the
first error the same in every run:

| Planted fault    | States  | Rules fired | Result                                        |
|------------------|---------|-------------|-----------------------------------------------|
| link             | 11,140  | 34,755      | result from the wrong map                     |
| gather           | 3,914   | 29,280      | word issued after its box retired             |
| trace            | 3,958   | 9,308       | record written while a read holds the buffer  |

The verifiers are also rebuilt when mk/murphi.mk changes, so a change of
flags cannot leave an old verifier in place.

### Trace model cut down

The first sizes did not finish within the limit on two threads. They were
checked once on 14 threads, and the model was then cut by one address, one
capture FIFO entry and one record a capture.

| Trace version                                   | Threads | States       | Time          | Outcome            |
|-------------------------------------------------|---------|--------------|---------------|--------------------|
| 4 addresses, capture FIFO 2, 5 records, reads from any address | 14 | 188,232,820 | 308 s | no error, over limit |
| same, reads from address 0 or 3                 | 2       | > 44 M       | 300 s (loaded machine) | stopped, undecided |
| 3 addresses, capture FIFO 2, 4 records          | 2       | 35,728,799   | 269 s (loaded machine) | no error, too close to the limit |
| 3 addresses, capture FIFO 1, 4 records          | 2       | 21,252,834   | 110 s         | no error           |

### Faults found

Section 8.6 had the core drop the records of a read cut by a link loss and
take no request until every one had arrived. When the SDRAM side is reset
during that drain, no further record arrives, and the model deadlocked with
the link down for good. The trace below is from a one-thread run, which
gives the shortest trace. It spends the only core reset first, because a
core reset clears the drain.

    Rule "host sends TRACE_READ", last: false fired.
    Rule "dispatcher takes TRACE_READ" fired.
    Rule "SDRAM reset" fired.
    Rule "link loss" fired.
    Rule "core sees trace_up low" fired.
    Rule "SDRAM side comes up" fired.
    ...
    	deadlock
    73743 states, 230908 rules fired in 0s.

Section 8.6 now ends the drain when the core sees the SDRAM reset. The other
rules that the model had to decide were each checked by undoing them in a
scratch copy. Each variant failed as listed below, and section 8 now states
the rule.

| Variant                                                   | States  | Result                                             |
|-----------------------------------------------------------|---------|----------------------------------------------------|
| drain not ended by an SDRAM reset (section 8.6 as it was) | 137,500 | deadlock                                           |
| stop writes an end marker over a waiting start marker     | 4,704   | end marker for another capture                     |
| capture stopped on any ended snapshot, number not tested  | 46,064  | capture ended before its end marker was sent       |
| ended resets set, capture numbers cut to 2                | 7,926   | capture ended before its end marker was sent       |
| SDRAM side forgets a core reset one step late             | 43,586  | record with no capture started                     |
| no drain after a link loss                                | 60      | invariant "read state matches the record count"    |

With ended resetting clear, the model also passed with the capture numbers
cut to 2 (21,184,266 states, 106 s), so two arms never alias a number. The
late-forgetting variant also needed the invariant and the read assertion
removed, because they fire first on the read engine left running.

### Entry register of the RTL

The trace unit's RTL keeps one entry register and never replaces or merges a
marker that waits in it, where the model had set the end bit on a waiting
start marker and let an arm replace a waiting marker (specification,
section 11.3, rules 23 and 24 as they were). An end marker pending behind a
waiting start marker is now sent after it as its own entry. An arm while a
marker waits queues the new start marker behind it, and an arm discards an
end marker not yet loaded and a pending trigger flag. The model was changed
to that rule, and its checks and planted fault were kept. The RTL's rule
passed every check:

    No error found.
    23574686 states, 116517540 rules fired in 132s.

| Trace model                         | States      | Rules fired  | Time  | Result              |
|-------------------------------------|-------------|--------------|-------|---------------------|
| waiting marker merged or replaced   | 21,252,834  | 102,446,023  | 110 s | No error found      |
| RTL entry register                  | 23,574,686  | 116,517,540  | 132 s | No error found      |
| planted fault, merged or replaced   | 9,048       | 23,408       | 0 s   | record written while a read holds the buffer |
| planted fault, RTL entry register   | 3,958       | 9,308        | 0 s   | record written while a read holds the buffer |

The sizes were not cut. The 132 s run shared the machine with the scratch
runs below, and a repeat from the committed model alone took 120 s. The
parts of the new rule were each undone in a scratch copy,
run on one thread:

| Variant                                                   | States     | Result                                        |
|-----------------------------------------------------------|------------|-----------------------------------------------|
| end marker loaded over a waiting start marker             | 29,831     | end marker for another capture                |
| arm keeps an end marker not yet loaded                    | 129,700    | capture ended before its end marker was sent  |
| arm keeps a pending trigger flag                          | 426,515    | trigger address valid without a trigger       |
| arm replaces a waiting marker (rule 24 as it was)         | 28,819,849 | No error found, 299 s                         |
| capture stopped on any ended snapshot, number not tested  | 62,958     | capture ended before its end marker was sent  |

Both rules for an arm while a marker waits pass the model's checks. The other
variants of the table above were not run again on the new model.

### Not checked

The trace model takes the bridge's IN_RESET answers and filler after a core
reset as given, and leaves out the core's copies of TRACE_WRITE_ADDR,
TRACE_TRIGGER_ADDR and the wrapped flag, the snapshot rate, trigger sources,
pose marks and capture number wrap. The model forms records one at a time
in any order of events, so the RTL's record in every cycle, the record
refused in the cycle that loads a pending start marker, and the one-cycle
delay between loading an entry and its transfer are abstracted. The model
also lets an arm take effect while trace_up is low, which the RTL ignores.
Nothing was run against RTL, and no testbench case of section 11.4 has been
run.
