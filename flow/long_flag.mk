.PHONY: synth-long-flag eco-long-flag final-long-flag signoff-long-flag
