# Fetch returning after the written copy

Found by the pipeline model with the fetch of a slot left live after the
slot takes the written ledger. The return that comes later then replaces
the written ledger with the older one that the fetch read at take.

A (5,000 bytes under epoch 1) sends 2,000 bytes, and E evicts it dirty.
A's second arrival is taken at cycle 17, and its fetch is taken at once
and reads 5,000. The controller takes A's write-back at 19, the fetch
returns at 21 and the arrival reaches `src` at 22. It must use the written
3,000 and drop the return, so A's third packet of 2,000 bytes is over its
credit and goes to the meter. With the returned 5,000 it would pass on
credit.

```replay
latency 4
read take
wb_block 0 14
load 5 0000013880000100
arr 0 5 0 1 0 2000
arr 2 1029 0 1 0 1000
arr 4 2053 0 1 0 1000
arr 6 3077 0 1 0 1000
arr 8 4101 0 1 0 1000
arr 17 5 0 1 1 2000
arr 19 5 0 1 2 2000
expect written_copy 1
```
