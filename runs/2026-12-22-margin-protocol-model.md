# Link model with the margin write: a resend after a core reset needs the write-back too

The link model of specification section 11.1 now carries LINK_MARGIN0. The
host program writes it to zero between POSE 0 and the map load, a pose binds
the margin when the core reads it into the pose queue, a core reset returns
it to 0xC00 and a link loss keeps it. Each pose gains a grazing box that hits
with 0xC00 and is clear with zero. The host checks that no accepted result
was checked with less margin than the margin in force when the pose was first
sent, and the run fails unless a false hit with more margin (after a core
reset) is reached at least once. All runs used rumur 2025.02.02 from the
Debian package, compiled with cc -O2 -mcx16, on commit 6af0251.

## 1. Cause

The recovery rule of the plan (Voxel Collision Checker Prototype:
Architecture, section 9) and of finding N2 in the design review has the host
write the margins back before it resends after a link loss. With the
write-back on that path only, the model fails in 2 s:

```
Assertion failed: build/model/link-reconnect-planted.m:421.7-422.59: result checked with less margin than the host set
	179578 states, 662922 rules fired in 2s.
```

The trace runs as follows. The host sends POSE 0 and REG_WRITE LINK_MARGIN0
= 0. A core reset answers the parsed POSE 0 IN_RESET and sets the margin to
0xC00. The write is parsed after the reset ends, carried out and answered OK.
The host then reloads map 1 and resends POSE 0, which binds zero, so its
graze comes back clear with status OK. The reset value of finding N1 does not
help, because the write lies behind the reset in the stream. The same miss
follows a failed load reply or a reason bit 3 or 4 result whenever a margin
write of the program lies after the resend point.

## 2. Fix

The host writes back the margins in force at its resend point before every
resend, whatever caused it (rule 34 of section 11.1). With that rule the
model passes. Without any write-back it fails with the same assertion, and
with core resets turned off it still fails on the N2 link-loss case in
21,690 states. Both variants are planted faults of make model. The host's
recovery rule in the specification and the interface must name every
resend, not the link loss alone.

To keep the planted barrier fault visible, the margin write takes the place
of the program's REG_READ. With both in the program, the three core replies
filled the reply FIFO ahead of MAP_BRICK and make model failed because the
barrier fault passed (1,203,636 states, no error).

## 3. Results

The figures of make model before and after the change are given below.

| Model                     | Before                     | After                      |
|---------------------------|----------------------------|----------------------------|
| link                      | 628,912 states, 4 s        | 939,981 states, 5 s        |
| gather                    | 111,228 states, 10 s       | 111,228 states, 11 s       |
| trace                     | 23,574,686 states, 170 s   | 23,574,686 states, 162 s   |
| planted faults caught     | 3 of 3                     | 5 of 5                     |
| make model, wall time     | 4 min 4 s                  | 4 min 3 s                  |

The margin check was seen to fail on the two planted variants above. The
cover of the false hit was seen to fail the run (`cover ... not hit`,
1 error found) in a copy with core resets turned off.

## 4. Not checked

The model has one link, two margin values and no REG_READ. The other seven
registers, links of 8 and above and the cap arithmetic are left to the
bit-exact model. The testbench cases n2_margin_resend and
n2_margin_resend_core_reset of section 11.4 were not run here.
