# Pre-route move of reset flip-flops out of LUT RAM tiles, on a small design.

.PHONY: test-ram-tile
test: test-ram-tile
test-ram-tile:
	scripts/test_ram_tile_resets.sh $(BUILD)/ram_tile

# Pre-place floorplan of the packet buffer's EBR rows, on a small design.
.PHONY: test-ebr-floorplan
test: test-ebr-floorplan
test-ebr-floorplan:
	scripts/test_ebr_floorplan.sh $(BUILD)/ebr_floorplan
