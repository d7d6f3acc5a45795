# Sender evicted by the arrival ahead of its own

The pattern of the evict-contention scenario of the top-level testbench.
Sender 2048 is loaded with a synchronized ledger and sends one packet, and
four more senders of set 0 fill the set, so the last of them, 6144,
evicts 2048 dirty. The next arrival of 2048 is accepted in the cycle where
the controller takes that write-back, with the fetch latency of 8 cycles
of the SRAM controller.

The slot of 2048 is not valid before the end of that cycle, so it cannot
take the written ledger like a slot already in flight. It takes it at
accept, drops its fetch when it returns, and its fate follows 8 cycles
after accept like a hit. Without that it waits for a fetch ordered behind
the write, 13 cycles at the top level. The two arrivals after it take its
result, and 2049 behind them is a plain miss of the next set.

```replay
latency 8
load 2048 0000000c00003003
arr 0 2048 3 0 0 64
arr 8 3072 3 0 0 64
arr 16 4096 3 0 0 64
arr 24 5120 3 0 0 64
arr 32 6144 3 0 0 64
arr 42 2048 3 0 1 64
arr 48 2048 3 0 2 64
arr 56 2048 3 0 3 64
arr 64 2049 3 0 0 64
expect written_at_accept 1
expect dirty_eviction 1
```
