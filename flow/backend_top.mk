.PHONY: cts-top route-top finish-top
