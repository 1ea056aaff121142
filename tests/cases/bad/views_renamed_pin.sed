# ============================================================================
# views_renamed_pin.sed  Abstract with the irq pin renamed
# ============================================================================
s/^  PIN irq$/  PIN irq_renamed/
s/^  END irq$/  END irq_renamed/
