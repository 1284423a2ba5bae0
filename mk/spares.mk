# spare cells and the ID value's tie cells
SPARE_MAP_ODB ?= $(FINAL_RESULTS)/6_final.odb
SPARE_MAP_SOURCE ?=
ID_TIES_ODB ?= $(FINAL_RESULTS)/6_final.odb

.PHONY: spare-map check-id-ties ci-id-ties

# the committed map, written again from a layout (flow/spares.tsv)
spare-map:
	openroad -python -exit -no_splash -threads 1 scripts/spare_map.py --odb $(SPARE_MAP_ODB) --out flow/spares.tsv --source '$(SPARE_MAP_SOURCE)'

check-id-ties:
	openroad -python -exit -no_splash -threads 1 scripts/check_id_ties.py --odb $(ID_TIES_ODB)

ci-id-ties:
	openroad -python -exit -no_splash -threads 1 scripts/check_id_ties.py --odb $(CI_PLACED)
