# reference model tests
.PHONY: model-test
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_itm_model.py
