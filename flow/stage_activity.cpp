#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vtsi24_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
  const std::string prefix = std::string(name) + "=";
  const char* match = context->commandArgsPlusMatch(prefix.c_str());
  if (match[0] == '\0') {
    std::fprintf(stderr, "stage_activity: +%s is missing\n", prefix.c_str());
    std::exit(2);
  }
  return std::string(match).substr(prefix.size() + 1);
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->threads(1);
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vtsi24_tb> top{new Vtsi24_tb{context.get(), ""}};

  // window in simulator ticks
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t start = std::llround(std::stod(plusarg(context.get(), "window_start_ns")) * ticks_per_ns);
  const uint64_t end = std::llround(std::stod(plusarg(context.get(), "window_end_ns")) * ticks_per_ns);
  const std::string saif_file = plusarg(context.get(), "saif");

  // Times are written relative to the window start, because the SAIF writer
  // counts its duration and low time from zero and not from the opening.
  VerilatedSaifC saif;
  enum { before, inside, after } phase = before;
  uint64_t last_dump = 0;
  while (!context->gotFinish()) {
    top->eval();
    if (phase == inside && context->time() - start > last_dump) {
      last_dump = context->time() - start;
      saif.dump(last_dump);
    }
    if (!top->eventsPending()) break;
    const uint64_t next = top->nextTimeSlot();

    if (phase == before && next >= start) {
      context->time(start);
      top->eval();
      top->trace(&saif, 99);
      saif.open(saif_file.c_str());
      saif.dump(0);
      phase = inside;
      std::printf("stage_activity: window opened at %llu ticks\n", (unsigned long long)start);
    }

    if (phase == inside && next > end) {
      context->time(end);
      top->eval();
      if (end - start > last_dump) saif.dump(end - start);
      saif.close();
      phase = after;
      std::printf("stage_activity: window closed at %llu ticks\n", (unsigned long long)end);
    }

    context->time(next);
  }

  top->final();
  if (phase != after) {
    std::fprintf(stderr, "stage_activity: the run ended before the window closed\n");
    return 1;
  }
  return 0;
}
