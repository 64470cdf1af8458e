// Simulation loop of the top-level testbench
#include "Vtb_top.h"
#include "verilated.h"

#include <memory>

extern "C" int tb_exit_code();

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->fatalOnError(false);
  const std::unique_ptr<Vtb_top> top{new Vtb_top{context.get(), "TOP"}};

  while (!context->gotFinish()) {
    top->eval();
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  bool finished = context->gotFinish();
  top->final();
  context->statsPrintSummary();
  if (!finished) {
    VL_PRINTF("tb: ERROR: simulation ran out of events before the testbench finished\n");
    return 1;
  }
  return tb_exit_code();
}
