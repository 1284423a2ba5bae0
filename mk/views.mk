# acceptance of the hand-off views; fails until its recipe is written
.PHONY: check-views
check-views:
	@echo "$@: no recipe yet"; exit 1
