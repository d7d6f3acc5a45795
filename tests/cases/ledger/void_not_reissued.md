# Void fetch still in flight

Found by the pipeline model with the reissue removed, where the ledger
stage then waits for ever. In the model a grant writes an uncached sender
straight back while an arrival of that sender has its fetch in flight. The
engine does not issue such a fetch again. The slot takes the written
ledger when the write is taken and drops the fetch when it returns.

This release has no grants, so the case uses a dirty eviction. With a fetch
latency of 6, A's second arrival takes its fetch at cycle 17, A's write-back
is taken at 19, and the arrival reaches `src` at 21 with its fetch still
in flight. It must go on with the written ledger, the fetch must be dropped
when it returns, and every packet must get its fate.

```replay
latency 6
read return
wb_block 0 18
load 5 0000013880000100
arr 0 5 0 1 0 2000
arr 2 1029 0 1 0 1000
arr 4 2053 0 1 0 1000
arr 6 3077 0 1 0 1000
arr 8 4101 0 1 0 1000
arr 16 5 0 1 1 2000
arr 18 5 0 1 2 2000
expect written_copy 1
```
