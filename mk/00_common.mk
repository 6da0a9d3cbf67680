# Shared sources
PKG_SRC := rtl/shun_pkg.sv rtl/generated/shun_hash_pkg.sv
COMMON_SRC := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv

# Check the generated hash files against their generator
CHECKS += hash-generated
.PHONY: check-hash-generated
check-hash-generated:
	@mkdir -p $(BUILD)/hash
	$(PYTHON) scripts/gen_hash.py --sv $(BUILD)/hash/shun_hash_pkg.sv --cpp $(BUILD)/hash/hash_matrices.h
	cmp $(BUILD)/hash/shun_hash_pkg.sv rtl/generated/shun_hash_pkg.sv
	cmp $(BUILD)/hash/hash_matrices.h model/include/hash_matrices.h
IO_SRC := rtl/io/ddr_in.sv rtl/io/ddr_out.sv
