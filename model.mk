# Protocol models

.PHONY: model
model:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash murphi/run.sh
