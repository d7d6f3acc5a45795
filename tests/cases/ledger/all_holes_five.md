# Five senders with holes on one set

A, B, C and D fill the four ways of set 5, and each leaves a hole
(sequence 2 before 1), which pins its way. E then finds every way pinned
and is judged on the all-holes path three times. Its in-window sequence 2
sets next_seq to 3 in the ledger written straight back, and the copy of 2
that follows is late, not a duplicate, because an uncached sender keeps no
window.

```replay
latency 3
arr 0 5 0 1 0 100
arr 4 5 0 1 2 100
arr 8 1029 0 1 0 100
arr 12 1029 0 1 2 100
arr 16 2053 0 1 0 100
arr 20 2053 0 1 2 100
arr 24 3077 0 1 0 100
arr 28 3077 0 1 2 100
arr 60 4101 0 1 0 100
arr 70 4101 0 1 2 100
arr 80 4101 0 1 2 100
arr 90 4101 0 1 1 100
expect all_holes 4
expect fate_FWD_CREDIT 12
```
