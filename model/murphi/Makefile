# model checking of the commit handshake, outside CI; included from the top Makefile

MURPHI_BUILD   := $(or $(B),build)/murphi
MURPHI_LIMIT   := 300
MURPHI_THREADS := 2
MURPHI_RUN      = sh model/murphi/run_model.sh $(1) $(2) $(MURPHI_BUILD) $(MURPHI_LIMIT) $(MURPHI_THREADS) '$(3)'

.PHONY: model model-variants

model:
	@rm -f $(MURPHI_BUILD)/model.rpt
	@$(call MURPHI_RUN,commit_messages,0)
	@$(call MURPHI_RUN,commit_pipeline,0)

# every wrong variant must fail with its own error
model-variants:
	@rm -f $(MURPHI_BUILD)/model.rpt
	@$(call MURPHI_RUN,commit_messages,1,commit without a flagged sync symbol)
	@$(call MURPHI_RUN,commit_messages,2,arm while an arm is in flight)
	@$(call MURPHI_RUN,commit_messages,3,armed command held until its commit report)
	@$(call MURPHI_RUN,commit_pipeline,1,commit symbol passed without a commit)
	@$(call MURPHI_RUN,commit_pipeline,2,commit symbol passed without a commit)
