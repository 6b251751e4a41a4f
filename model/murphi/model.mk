.PHONY: model

model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	sh model/murphi/run.sh
