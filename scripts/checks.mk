.PHONY: check-cells
