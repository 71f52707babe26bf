# ============================================================================
# capture_mask_drop.sed
# Drops the request synchronizer's first stage from the capture mask
# ============================================================================
/^u_domain_bridge\.u_request_sync\.stage1\$_DFF_P_ /d
