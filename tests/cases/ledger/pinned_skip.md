# Victim after a pinned way

A, B, C and D are installed in ways 0 to 3 of set 5, and A and B leave a
hole. Pseudo-LRU then names way 0 (A), which is pinned, as is way 1 (B),
so E takes way 2 and evicts C. C comes back as a miss and reads its ledger
from the write-back queue or SRAM.

```replay
latency 3
arr 0 5 0 1 0 100
arr 4 5 0 1 2 100
arr 8 1029 0 1 0 100
arr 12 1029 0 1 2 100
arr 16 2053 0 1 0 100
arr 20 3077 0 1 0 100
arr 60 4101 0 1 0 100
arr 70 2053 0 1 1 100
arr 80 2053 0 1 2 100
expect pinned_skip 1
expect dirty_eviction 1
```
