# Register slices on the SDRAM buses

Every segment is striped over both SDRAM channels, so each packer writes 144-bit beats to
the controller on the far side of the die and each reassembler reads from it. In the HeAP
run of commit c373509 the worst `clk_core` path started at controller 0's `ch_up` on the
left edge and crossed the die in one cycle. `tm_chip` now puts `tm_slice` stages (skid
registers) on the write and read requests and the write data, and `tm_pipe` registers on
the write completions and read returns: two stages on a far-side bus and one on a near-side
bus. Each side's requesters see `ch_up` from their own flop one cycle late, and every stage
of a channel empties while the controller's `ch_up` or the side's copy is low. The status
and event inputs of the host are registered in `tm_chip` as well.

## Latency assumptions of the units

We read the three units that sit on these buses for any fixed latency.

- `tm_packer_writer` keeps one request per channel (`req_valid`) until `wr_ready`, counts
  owed data beats from its own accepted requests, and marks a queue's slot done only on a
  completion with the queue's id. On `!ch_up` a sent slot becomes lost and is sent again,
  and a completion that arrives while `ch_up` is low is ignored. No latency is assumed.
- `tm_reasm_engine` reserves room in the channel 1 fill FIFO for every beat it has
  requested and frees it per beat that arrives, and on the fall of `ch_up` keeps only the
  request it still holds. `tm_reasm_fill` takes beats only while `ch_up` is high. The extra
  stages make the reservation last longer but never make it short. No latency is assumed.
- `tm_sdram_front` takes a request only while `ch_up` is high and its slot is free, and
  takes write data only for the write it granted, so beats waiting in a slice for another
  write are never taken out of order.

The stages are flushed from the first cycle in which the controller's `ch_up` is low until
the side's copy is high again. A request in a stage when the channel goes down is dropped,
and the requester, which sees the fall one cycle later, treats it as lost. A completion or
read beat that reaches the requester in that one cycle was produced while the channel was
up, so taking it is correct. Nothing from before the reset is left in a stage when the
side's copy rises. The testbench's measure of the first request after a channel reset now
counts from the controller's `ch_up`, one cycle before the requesters see it.

## Results

| Check | Command | Result |
|---|---|---|
| lint of `tm_chip` | `make lint` | clean |
| slice cells, 1 and 2 stages, 6,000 cycles each with random stalls and flushes | `make slice-test` | pass, a copy whose `in_ready` ignores the skid register fails |
| testbench cases | `make test TB_JOBS=3` | 40 of 40 pass, before and after the `ch_up` copies |
| smoke case | `make test-smoke` | pass |

Synthesis of the whole design (`make synth`) before and after:

| Cell | Commit c373509 (run 03) | With the slices |
|---|---|---|
| LUT4 | 44,555 | 45,893 |
| TRELLIS_FF | 32,620 | 36,370 |
| CCU2C | 3,055 | 3,064 |
| TRELLIS_DPR16X4 | 1,616 | 1,616 |
| DP16KD | 144 | 144 |

The 3,750 extra flip-flops are the slice and skid registers (six 160-bit write-data
stages among them) and about 140 host input registers, and the 1,338 extra LUT4 are mostly
the skid multiplexers.

## Not checked

The netlist smoke test and the ASIC-body run were not repeated with the slices. The four-state
run (`make sim-4state`) passed: no unknown control output in 1,950 core cycles after reset.
