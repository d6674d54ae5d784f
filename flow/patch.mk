.PHONY: long-flag-source
