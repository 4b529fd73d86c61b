PYTHON ?= python3
SCENE  ?=
STUBS  ?=
WORDS  ?=

OPTIONS := $(foreach unit,$(STUBS),--stub $(unit)) $(if $(WORDS),--words)

.PHONY: build run test long list

build:
	$(PYTHON) run_scenes.py build $(OPTIONS)

run:
	$(PYTHON) run_scenes.py run $(SCENE) $(OPTIONS)

test:
	$(PYTHON) run_scenes.py test $(OPTIONS)

long:
	$(PYTHON) run_scenes.py long $(OPTIONS)

list:
	$(PYTHON) run_scenes.py list
