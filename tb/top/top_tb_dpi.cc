// Testbench access to state inside the design
#include <cstring>
#include <string>

#include "svdpi.h"
#include "verilated.h"
#include "verilated_syms.h"
#include "vpi_user.h"

namespace {

std::string found_scope;

// Scope names carry a TOP. prefix that VPI names do not
std::string vpi_name(const char* scope) {
  std::string name = scope;
  if (name.rfind("TOP.", 0) == 0) name = name.substr(4);
  return name;
}

vpiHandle handle(const char* path) { return vpi_handle_by_name(const_cast<PLI_BYTE8*>(path), nullptr); }

}  // namespace

extern "C" {

// Full name of the first instance of a module, or an empty string
const char* top_tb_find_instance(const char* module_name) {
  found_scope.clear();
  const VerilatedScopeNameMap* scopes = Verilated::threadContextp()->scopeNameMap();
  if (!scopes) return found_scope.c_str();
  for (const auto& item : *scopes) {
    const VerilatedScope* scope = item.second;
    if (scope->defname() && std::strcmp(scope->defname(), module_name) == 0) {
      found_scope = vpi_name(scope->name());
      break;
    }
  }
  return found_scope.c_str();
}

// Write a value into a public variable as if a flop had taken it; 0 when the name is unknown
int top_tb_deposit(const char* path, long long value) {
  vpiHandle target = handle(path);
  if (!target) return 0;
  s_vpi_vecval words[2];
  words[0].aval = static_cast<PLI_INT32>(value & 0xFFFFFFFFLL);
  words[0].bval = 0;
  words[1].aval = static_cast<PLI_INT32>((static_cast<unsigned long long>(value) >> 32) & 0xFFFFFFFFULL);
  words[1].bval = 0;
  s_vpi_value data;
  data.format = vpiVectorVal;
  data.value.vector = words;
  vpi_put_value(target, &data, nullptr, vpiNoDelay);
  return 1;
}

// Read a public variable of up to 64 bits; 0 when the name is unknown
int top_tb_peek(const char* path, long long* value) {
  vpiHandle target = handle(path);
  if (!target) return 0;
  s_vpi_value data;
  data.format = vpiVectorVal;
  vpi_get_value(target, &data);
  int size = vpi_get(vpiSize, target);
  unsigned long long result = static_cast<unsigned int>(data.value.vector[0].aval);
  if (size > 32) result |= static_cast<unsigned long long>(static_cast<unsigned int>(data.value.vector[1].aval)) << 32;
  *value = static_cast<long long>(result);
  return 1;
}

}  // extern "C"
