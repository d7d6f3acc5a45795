# Hole timeout raised in traffic

The hole timeout starts at 100 cycles. A to D fill set 5 with a hole each.
E misses at cycle 200, when every hole is older than 100 cycles, so the
rules expire all four holes there and E evicts A. The timeout is then
raised to 5,000 while the engine is empty. B's hole, now about 400 cycles
old, must still count as expired: its next_seq is 3, so sequence 3 is in
order and the copy of 2 after it is late and forwarded. A hole judged only
by its age against the new timeout would instead make 3 an out-of-order
packet and drop the copy of 2 as a duplicate.

```replay
latency 3
cfg hole_timeout 100
arr 0 5 0 1 0 100
arr 4 5 0 1 2 100
arr 8 1029 0 1 0 100
arr 12 1029 0 1 2 100
arr 16 2053 0 1 0 100
arr 20 2053 0 1 2 100
arr 24 3077 0 1 0 100
arr 28 3077 0 1 2 100
arr 200 4101 0 1 0 100
set 300 hole_timeout 5000
arr 400 5125 0 1 0 100
arr 420 1029 0 1 3 100
arr 430 1029 0 1 2 100
expect hole_expiry 1
expect setting_written 1
```
