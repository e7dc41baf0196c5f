// Verilated top of the build: tm_chip, or tm_fpga_top for the board-top testbench
#pragma once

#include "tb.h"

#ifdef TB_BOARD
#include "Vtm_fpga_top.h"
#else
#include "Vtm_chip.h"
#endif
