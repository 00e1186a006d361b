// Clock for hit_window_saturation, which ends itself with $finish.
#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vhit_window_saturation.h"
#include "verilated.h"

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vhit_window_saturation>(context.get());

  // The limit only stops a bench that never reaches its end.
  const uint64_t limit = uint64_t(1) << 33;
  top->clk = 0;
  top->eval();
  for (uint64_t cycle = 0; cycle < limit && !context->gotFinish(); ++cycle) {
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
  }
  if (!context->gotFinish()) {
    std::printf("FAIL hit_window_saturation: no end after 2^33 cycles\n");
    return 1;
  }
  top->final();
  return 0;
}
