.PHONY: rx-empty-proof
rx-empty-proof:
	tests/rx_empty_proof/run
