# Write-back taken after a fetch of the same sender

Found by the pipeline model with void marking removed. The arrival's fetch
is taken, then the controller takes the write-back of the same sender and
the queue entry leaves. The fetched data is older than the write, so the
slot must take the written ledger in place of its fetch.

Model trace: arrival 1, arrival 0, arrival 1, arrival 2 (evicts 0, dirty),
arrival 0 (fetch taken and returned early), write of 0 taken, stale ledger
of 0 used.

A (5,000 bytes under epoch 1) sends 2,000 bytes, and E evicts it dirty.
A's second arrival is taken at cycle 12, its fetch is taken at 13 and reads
5,000, and writes are held until cycle 14, so A's write-back is taken at 15
and retires before A's arrival reaches `src` at 17. The arrival must take
the written ledger and see 3,000, and A's third packet must then be trimmed.

```replay
latency 2
read take
wb_block 0 14
load 5 0000013880000100
arr 0 5 0 1 0 2000
arr 2 1029 0 1 0 1000
arr 4 2053 0 1 0 1000
arr 6 3077 0 1 0 1000
arr 8 4101 0 1 0 1000
arr 12 5 0 1 1 2000
arr 14 5 0 1 2 2000
expect written_copy 1
```
