# Pre-route move of reset flip-flops out of LUT RAM tiles, on a small design.

.PHONY: test-ram-tile
test: test-ram-tile
test-ram-tile:
	scripts/test_ram_tile_resets.sh $(BUILD)/ram_tile
