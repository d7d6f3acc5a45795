# Expired hole at a victim

The hole timeout is 200 cycles. A to D fill set 5 and each leaves a hole
(next_seq 1, bit 1 for sequence 2). At cycle 400 every hole has expired, so
E may evict A, the way pseudo-LRU names. A's write-back must carry the
expiry, next_seq 3. When A comes back, sequence 66 is 63 ahead of 3 and is
forwarded. Without the expiry next_seq would still be 1 and 66 would be
dropped as beyond the window.

```replay
latency 3
cfg hole_timeout 200
arr 0 5 0 1 0 100
arr 4 5 0 1 2 100
arr 8 1029 0 1 0 100
arr 12 1029 0 1 2 100
arr 16 2053 0 1 0 100
arr 20 2053 0 1 2 100
arr 24 3077 0 1 0 100
arr 28 3077 0 1 2 100
arr 400 4101 0 1 0 100
arr 440 5 0 1 66 100
expect victim_hole_expiry 1
```
