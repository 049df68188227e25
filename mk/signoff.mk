# Sign-off runs of each level

.PHONY: lock bench

lock:
	signoff lock

bench:
	signoff run signoff/igloo_tbm.toml --only lock,design,bench --out $(BUILD)/signoff/bench_igloo_tbm
