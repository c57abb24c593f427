# ============================================================================
# eco.mk : tool command lines of the metal-only ECO
# ============================================================================
# The patch is mapped onto the spare gates alone:
# $(PATCH_MAPPING) --lib SPARES.lib -o MAPPED.v PATCH.v
PATCH_MAPPING := gatesyn --top eco_patch --threads $(THREADS) --same-polarity
