# Room in the write-back queue for a straight push still in upd

Writes are held, and three dirty victims fill three of the four entries of
the write-back queue. B (sender 200) asks for credit and is evicted, so the
grant that serves it reads SRAM and writes its ledger straight back from
`upd`. The arrival right behind the grant, F (sender 4105), evicts a dirty
way of set 9 and passes `src` while the grant is in `upd`. Its victim is
pushed in the next cycle, after the grant's push has taken the last entry.

`src` must count the push still to come from `upd`. Without that the queue
takes a fifth entry over the oldest one, and the ledger of sender 7, whose
victim copy is lost, comes back from SRAM unchanged: the packets of 7 and
9 after the hold would be judged on stale credit.

```replay
latency 3
meter_latency 1
cfg age_period 4
wb_block 0 400
arr 0 7 0 1 0 3000
arr 2 1031 0 1 0 3000
arr 4 2055 0 1 0 3000
arr 6 3079 0 1 0 3000
arr 8 4103 0 1 0 3000
arr 10 5127 0 1 0 3000
arr 20 200 1 1 0 3000 5000
end 22
arr 24 1224 0 1 0 100
arr 26 2248 0 1 0 100
arr 28 3272 0 1 0 100
arr 30 4296 0 1 0 100
arr 40 9 0 1 0 3000
arr 42 1033 0 1 0 3000
arr 44 2057 0 1 0 3000
arr 46 3081 0 1 0 3000
end 48
gopp 112
arr 114 4105 0 1 0 3000
end 120
arr 450 7 0 1 1 3000
arr 460 1031 0 1 1 3000
arr 470 2055 0 1 1 3000
arr 480 3079 0 1 1 3000
arr 490 9 0 1 1 3000
arr 500 200 1 1 1 3000
expect grant_uncached 1
expect queue_full 1
expect queue_full_wait 1
```
