.PHONY: cts-partition route-partition finish-partition
