# Write-back queue full while evicted senders are in flight

Found by the pipeline model with the write-back entry kept until every
operation on its sender has passed `src`, as the architecture first stated.
A write-back of sender 0 is taken while a younger arrival of 0 is in flight,
the entry stays, and an older operation that must push finds the queue full
and waits for the younger one, which waits for it. The engine therefore
retires an entry as soon as the controller takes its write, and the slots
on that sender take the written ledger in place of their fetches.

Here eight senders on set 5 evict each other with every write held until
cycle 60, so the queue fills and `src` waits for room, while arrivals of the
evicted senders are in flight. When writes resume every packet must get its
fate, and the evicted senders' ledgers must be the written ones.

```replay
latency 4
read take
wb_block 0 60
arr 0 5 0 1 0 1000
arr 2 1029 0 1 0 1000
arr 4 2053 0 1 0 1000
arr 6 3077 0 1 0 1000
arr 8 4101 0 1 0 1000
arr 10 5125 0 1 0 1000
arr 12 6149 0 1 0 1000
arr 14 7173 0 1 0 1000
arr 16 8197 0 1 0 1000
arr 18 5 0 1 1 1000
arr 20 1029 0 1 1 1000
arr 22 2053 0 1 1 1000
arr 24 3077 0 1 1 1000
expect queue_full_wait 1
expect written_copy 1
expect dirty_eviction 5
```
