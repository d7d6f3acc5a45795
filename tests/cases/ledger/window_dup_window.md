# Duplicate, beyond-window and late packets

One sender resynchronizes on sequence 0 and delivers 0 and 1. Sequence 3
arrives early and is marked in the window (bit 1). Its second copy is a
duplicate (DROP DUP). Sequence 70 is 68 ahead of next_seq 2 (DROP WINDOW).
Sequence 2 then closes the gap, so next_seq moves past 3 to 4, and a late
copy of 1 is judged for credit and forwarded.

```replay
latency 3
arr 0 5 0 1 0 100
arr 10 5 0 1 1 100
arr 20 5 0 1 3 100
arr 30 5 0 1 3 100
arr 40 5 0 1 70 100
arr 50 5 0 1 2 100
arr 60 5 0 1 1 100
arr 70 5 0 1 4 100
expect fate_DROP_DUP 1
expect fate_DROP_WINDOW 1
```
