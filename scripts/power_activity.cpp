#include <memory>
#include <string>

#include "Vagnel_ed_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vagnel_ed_tb> bench{new Vagnel_ed_tb{context.get(), "agnel_ed_tb"}};

  // the whole run is the window, from time 0 to the bench's finish
  const char* saif_path = context->commandArgsPlusMatch("saif=");
  std::string path = (saif_path && *saif_path) ? std::string(saif_path).substr(6) : "activity.saif";
  VerilatedSaifC saif;
  bench->trace(&saif, 99);
  saif.open(path.c_str());

  while (!context->gotFinish()) {
    bench->eval();
    saif.dump(context->time());
    if (!bench->eventsPending()) {
      break;
    }
    context->time(bench->nextTimeSlot());
  }

  if (!context->gotFinish()) {
    VL_PRINTF("power activity: simulation stopped without a finish\n");
  }
  bench->final();
  saif.close();
  VL_PRINTF("power activity: window 0 to %llu ps\n", static_cast<unsigned long long>(context->time()));
  return context->gotFinish() ? 0 : 1;
}
