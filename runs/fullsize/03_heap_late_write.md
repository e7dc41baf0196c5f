# Full-size run with HeAP and the late-write SRAM wrapper

The netlist of commit 26228f6 (SRAM wrapper writes one edge late), synthesized with
`make BUILD=build/run03 synth` (44,555 LUT4, 144 DP16KD) and placed and routed with
`make -j2 BUILD=build/run03 PNR_FLAGS="--placer heap --router router2" PNR_SEED=1
PNR_OTHERS=2 pnr`. Seed 1 finished in about 29 minutes, 60,361 LUT4 (72%), no hold
violation reported. Seed 2 was still routing when this record was written.

| Clock | Run 01 static, seed 2 | Run 02 HeAP, seed 1 | This run, seed 1 | Required |
|---|---|---|---|---|
| clk_core | 47.68 | 31.95 | 43.66 | 50 |
| clk_sdram | 111.99 | 131.89 | 123.05 | 125 |
| clk_tx | 115.04 | 128.70 | 133.24 | 125 |
| clk_tx90 | 143.84 | 204.83 | 187.69 | 125 |
| clk_rx0 | 116.10 | 113.92 | 135.83 | 125 |
| clk_rx1 | 84.82 | 152.02 | 98.78 | 125 |
| clk_rx2 | 128.47 | 133.99 | 134.28 | 125 |
| clk_rx3 | 111.76 | 139.43 | 140.81 | 125 |
| clk_host | 110.85 | 206.31 | 225.33 | 60 |

```
clk_core: 22.91 ns = 3.60 logic + 19.31 routing, 15 LUT levels, 1 carry step
  from u_chip.g_sdram[0].u_sdram (4,44) u_front.ch_up
  to   u_chip.u_host.u_cmd (106,72) rsp_any
  longest net 9.79 ns (4,44) -> (103,73)
clk_sdram: 8.13 ns = 1.84 logic + 6.29 routing, 8 LUT levels
  from g_sdram[1].u_sdram u_cmd_fifo.r_ready to u_engine.c_last
clk_rx1: 10.12 ns = 1.48 logic + 8.65 routing, 6 LUT levels
  from g_mac[1].u_mac (41,13) u_rx_buf.wr_data to (40,24) u_rx_buf.ecc_low_q
```

The descriptor manager's arbitration is no longer the worst `clk_core` path on this seed;
the worst runs from SDRAM controller 0's `ch_up` on the left edge across the die into the
host block's register response logic (a 9.8 ns net), 84% routing. The status bits that the
host reads should be registered at the host before they enter its read mux. `clk_sdram` misses by
2 ns in the engine's column decision, the path that `runs/closure/unit_fixes.md` item 2
addresses. `clk_rx1` misses in MAC 1's receive ECC encoder. The placement picture is
`03_heap_seed1_placement.png`.

## Not checked

Seed 2 and the crossing check were not finished when this record was written.
